// Power-fail and status scenarios

    task run_power_scenario(input string name, output bit handled);
      handled = 1'b1;
      case (name)
        default: handled = 1'b0;
      endcase
    endtask
