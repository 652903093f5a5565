// Mode-change scenarios

    task run_mode_scenario(input string name, output bit handled);
      handled = 1'b1;
      case (name)
        default: handled = 1'b0;
      endcase
    endtask
