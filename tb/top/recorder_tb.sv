// Recorder top-level testbench

`timescale 1ns / 1ps

module recorder_tb
  import recorder_pkg::*;
  import recorder_tb_pkg::*;
  import recorder_tb_io::*;
  import recorder_tb_env_pkg::*;
#(
  // The reduced flash holds as many pages as the full ring (8 channels, 4 LUNs, 32 blocks of 4 pages), because at
  // full size the flash is far larger than the ring
  parameter int  RING_PAGES_TB      = 16,
  parameter int  HOLDOFF_PAGES_TB   = 8,
  parameter int  BLOCKS_PER_LUN_TB  = 32,
  parameter int  PAGES_PER_BLOCK_TB = 4,
  parameter real FLASH_TIME_SCALE   = 0.01
);

  // Board clock
  logic ref_clk = 1'b0;
  always #20 ref_clk = !ref_clk;

  // Pins
  logic [3:0]  rgmii_rxc;
  logic [3:0]  rgmii_rx_ctl;
  logic [15:0] rgmii_rxd;
  logic [3:0]  rgmii_txc;
  logic [3:0]  rgmii_tx_ctl;
  logic [15:0] rgmii_txd;
  wire         phy_mdc;
  wire         phy_mdio;
  wire         phy_reset_n;
  logic        power_fail_n;
  logic        pps = 1'b0;
  logic        sdram_a_clk, sdram_a_cke, sdram_a_cs_n, sdram_a_ras_n, sdram_a_cas_n, sdram_a_we_n;
  logic [1:0]  sdram_a_ba;
  logic [11:0] sdram_a_addr;
  logic [3:0]  sdram_a_dqm;
  wire  [31:0] sdram_a_dq;
  logic        sdram_b_clk, sdram_b_cke, sdram_b_cs_n, sdram_b_ras_n, sdram_b_cas_n, sdram_b_we_n;
  logic [1:0]  sdram_b_ba;
  logic [11:0] sdram_b_addr;
  logic [3:0]  sdram_b_dqm;
  wire  [31:0] sdram_b_dq;
  logic [3:0]  led;
  wire  [63:0] onfi_dq;
  logic [7:0]  onfi_cle, onfi_ale, onfi_we_n, onfi_re_n, onfi_ce_n;
  logic [7:0]  onfi_rb_n;
  logic        onfi_wp_n;
  logic        usb_clk;
  wire  [7:0]  usb_data;
  logic        usb_rxf_n, usb_txe_n, usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n;

  // Design
  recorder_top #(
    .BLOCKS_PER_LUN_CONFIG(BLOCKS_PER_LUN_TB),
    .PAGES_PER_BLOCK_CONFIG(PAGES_PER_BLOCK_TB),
    .RING_PAGES_CONFIG(RING_PAGES_TB),
    .HOLDOFF_PAGES_CONFIG(HOLDOFF_PAGES_TB)
  ) dut (
    .ref_clk,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n, .power_fail_n, .pps,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .led,
    .onfi_dq, .onfi_cle, .onfi_ale, .onfi_we_n, .onfi_re_n, .onfi_ce_n, .onfi_rb_n, .onfi_wp_n,
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // PHYs with their own receive clocks
  for (genvar p = 0; p < PORTS; p++) begin : phys
    rgmii_phy_model #(
      .NAME($sformatf("phy%0d", p)), .SEED(11 + 7 * p), .START_PHASE(1.3 + 1.9 * p)
    ) phy (
      .rxc(rgmii_rxc[p]), .rx_ctl(rgmii_rx_ctl[p]), .rxd(rgmii_rxd[4*p +: 4]),
      .txc(rgmii_txc[p]), .tx_ctl(rgmii_tx_ctl[p]), .txd(rgmii_txd[4*p +: 4]),
      .time_probe(dut.time_now)
    );
  end

  // SDRAMs and flash targets with the board delays of the slow corner of their budgets
  sdram_model #(.NAME("sdram_a"), .SEED(3), .INPUT_DELAY(4.6), .OUTPUT_DELAY(0.6)) sdram_a (
    .clk(sdram_a_clk), .cke(sdram_a_cke), .cs_n(sdram_a_cs_n), .ras_n(sdram_a_ras_n), .cas_n(sdram_a_cas_n),
    .we_n(sdram_a_we_n), .ba(sdram_a_ba), .addr(sdram_a_addr), .dqm(sdram_a_dqm), .dq(sdram_a_dq)
  );

  sdram_model #(.NAME("sdram_b"), .SEED(4), .INPUT_DELAY(4.6), .OUTPUT_DELAY(0.6)) sdram_b (
    .clk(sdram_b_clk), .cke(sdram_b_cke), .cs_n(sdram_b_cs_n), .ras_n(sdram_b_ras_n), .cas_n(sdram_b_cas_n),
    .we_n(sdram_b_we_n), .ba(sdram_b_ba), .addr(sdram_b_addr), .dqm(sdram_b_dqm), .dq(sdram_b_dq)
  );

  // Every register of the design is zero until the first clock edge of the simulation, so the memory models can
  // see a command at time zero. Violations of the first 200 ns are reported apart and not counted.
  initial begin
    sdram_a.set_stop_on_error(1'b0);
    sdram_b.set_stop_on_error(1'b0);
    #200;
    sdram_errors_at_start[0] = sdram_a.error_total;
    sdram_errors_at_start[1] = sdram_b.error_total;
  end

  // Flash targets
  for (genvar c = 0; c < CHANNELS; c++) begin : flash
    onfi_target_model #(
      .NAME($sformatf("onfi%0d", c)), .CHANNEL(c), .BLOCKS_PER_LUN(BLOCKS_PER_LUN_TB),
      .PAGES_PER_BLOCK(PAGES_PER_BLOCK_TB), .TIME_SCALE(FLASH_TIME_SCALE), .SEED(21 + c),
      .STROBE_DELAY(6.6), .SIGNAL_DELAY(4.6), .OUTPUT_DELAY(0.6)
    ) target (
      .ce_n(onfi_ce_n[c]), .cle(onfi_cle[c]), .ale(onfi_ale[c]), .we_n(onfi_we_n[c]), .re_n(onfi_re_n[c]),
      .wp_n(onfi_wp_n), .dq(onfi_dq[8*c +: 8]), .rb_n(ready_busy)
    );

    // Debugging aid, never used in the scenario lists: +onfi_force_mode5 puts the target in timing mode 5 at 5 us,
    // for a controller whose SET FEATURES does not reach the target
    initial
      if ($test$plusargs("onfi_force_mode5")) begin
        #5000;
        target.timing_mode      = 5;
        target.next_timing_mode = 5;
      end

    // R/B# on a net of its own, because Verilator loses the pull-up of a bit of a vector net
    wire ready_busy;
    assign onfi_rb_n[c] = ready_busy;

    // Count violations so that every scenario ends with its result line
    initial begin
      target.set_stop_on_error(1'b0);
      #200;
      flash_errors_at_start[c] = target.errors();
    end
  end

  // Flash backdoor, one server per target
  for (genvar c = 0; c < CHANNELS; c++) begin : flash_servers
    initial begin
      forever begin
        request_t r;
        while (flash_requests[c].size() == 0)
          #20;
        r = flash_requests[c].pop_front();
        case (r.kind)
          REQ_FLASH_SCAN:
            // Loop bounds come from the request, which keeps Verilator from unrolling the loops.
            for (int index = 0; index < r.arguments[0]; index++) begin
              automatic int lun = index / (BLOCKS_PER_LUN_TB * PAGES_PER_BLOCK_TB);
              automatic int block = (index / PAGES_PER_BLOCK_TB) % BLOCKS_PER_LUN_TB;
              automatic int page = index % PAGES_PER_BLOCK_TB;
              if (flash[c].target.page_state(lun, block, page) == "programmed") begin
                scan_entry_t entry;
                entry.where = '{channel: c, lun: lun, block: block, page: page};
                entry.head = {};
                for (int i = 0; i < r.arguments[1]; i++)
                  entry.head.push_back(flash[c].target.peek(lun, block, page, i));
                scan_results.push_back(entry);
              end
            end
          REQ_FLASH_READ: begin
            flash_page = {};
            for (int i = 0; i < r.arguments[0]; i++)
              flash_page.push_back(flash[c].target.peek(r.arguments[1], r.arguments[2], r.arguments[3], i));
          end
          REQ_FLASH_INJECT:
            flash[c].target.inject_read_errors(r.arguments[1], r.arguments[2], r.arguments[3], r.arguments[4],
                                               r.arguments[5]);
          REQ_FLASH_FAIL_ERASE:
            flash[c].target.inject_erase_failure(r.arguments[1], r.arguments[2]);
          REQ_FLASH_FAIL_PROGRAM:
            flash[c].target.inject_program_failure(r.arguments[1], r.arguments[2], r.arguments[3]);
          REQ_FLASH_EXPORT: begin
            flash_errors[c] = flash[c].target.errors();
            flash_resets[c] = flash[c].target.reset_count;
          end
          default: ;
        endcase
        done[r.ticket] = 1'b1;
      end
    end
  end

  // Bridge host
  ft245_host_model #(.NAME("host"), .SEED(5)) host (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n
  );

  // Power-fail warning
  power_fail_model power (.power_fail_n, .wp_n(onfi_wp_n));

  // Reset rules of every dual-clock FIFO
  bind async_fifo fifo_reset_checker reset_rules (
    .write_clk(write_clk), .write_in_reset(write_in_reset), .write_valid(write_valid), .write_ready(write_ready),
    .write_has_room(write_free != 0), .read_clk(read_clk), .read_in_reset(read_in_reset),
    .read_valid(read_valid), .read_ready(read_ready)
  );

  // Mirror the state that the scenarios poll
  always @(posedge ref_clk) recorder_tb_io::plls_locked <= dut.plls_locked;
  always @(posedge dut.sys_clk) recorder_tb_io::led_pins <= led;
  always @(posedge dut.sys_clk) recorder_tb_io::sdram_ready <= dut.sdram_init_done;
  always @(posedge dut.sys_clk) recorder_tb_io::pages_closed_now <= int'(dut.pages_closed);

  always @(onfi_wp_n) begin
    recorder_tb_io::wp_pin = onfi_wp_n;
    if (!onfi_wp_n)
      recorder_tb_io::wp_asserted_at = $realtime;
  end

  for (genvar p = 0; p < PORTS; p++) begin : mirrors
    always @(posedge rgmii_rxc[p]) begin
      recorder_tb_io::phy_queued[p] = phys[p].phy.queued_cycles() + int'(phys[p].phy.current.dv);
      recorder_tb_io::phy_rises[p]  = phys[p].phy.rise_count;
      recorder_tb_io::phy_holding[p] = phys[p].phy.hold_on;
    end
    always @(negedge rgmii_rxc[p]) recorder_tb_io::phy_last_fall[p] = $realtime;
    always @(posedge dut.sys_clk) begin
      recorder_tb_io::port_in_reset[p] <= dut.port_in_reset[p];
      recorder_tb_io::link_up[p]       <= dut.link_up[p];
    end

    // Serve the requests of one PHY
    initial begin
      forever begin
        request_t r;
        byte      frame[$];
        while (phy_requests[p].size() == 0)
          #20;
        r = phy_requests[p].pop_front();
        frame = {};
        foreach (r.data[i])
          frame.push_back(r.data[i]);
        case (r.kind)
          REQ_PHY_SEND:
            phys[p].phy.send_frame(r.id, frame, r.arguments[0], r.arguments[1]);
          REQ_PHY_SEND_AT:
            fork
              automatic byte     timed[$] = frame;
              automatic int      id = r.id;
              automatic realtime at = r.values[0];
              phys[p].phy.send_frame_at(id, timed, at, 12);
            join_none
          REQ_PHY_SEND_AFTER_RELEASE: begin
            while (dut.ports[p].capture.rx_stage_rst)
              #0.05;
            phys[p].phy.send_frame(r.id, frame, r.arguments[0], r.arguments[1]);
          end
          REQ_PHY_CLOCK: begin
            phys[p].phy.ppm         = r.values[0];
            phys[p].phy.drift       = r.values[1];
            phys[p].phy.jitter      = r.values[2];
            phys[p].phy.random_skew = 1'b1;
          end
          REQ_PHY_PERIOD:
            phys[p].phy.period_base = r.values[0];
          REQ_PHY_STOP_MID_FRAME: begin
            while (phys[p].phy.queued_cycles() >= r.arguments[0] || phys[p].phy.queued_cycles() < r.arguments[1])
              #1;
            phys[p].phy.stop_clock();
            #10;
            time_result[r.ticket] = phys[p].phy.last_fall;
          end
          REQ_PHY_START: begin
            count_result[r.ticket] = phys[p].phy.rise_count;
            phys[p].phy.start_clock();
          end
          REQ_PHY_HOLD:
            phys[p].phy.hold_frame(r.id, frame);
          REQ_PHY_RELEASE:
            phys[p].phy.release_hold(r.arguments[0]);
          REQ_PHY_EXPORT: begin
            wire_frames[p] = {};
            sent_back[p] = {};
            foreach (phys[p].phy.sent[i]) begin
              wire_frame_t f;
              f.port = p;
              f.id = phys[p].phy.sent[i].id;
              f.data = {};
              foreach (phys[p].phy.sent[i].data[k])
                f.data.push_back(phys[p].phy.sent[i].data[k]);
              f.fcs_error = phys[p].phy.sent[i].rx_error;
              f.sfd_time_base = phys[p].phy.sent[i].sfd_time_base;
              f.sfd_time = phys[p].phy.sent[i].sfd_time;
              f.cut = phys[p].phy.sent[i].cut;
              wire_frames[p].push_back(f);
            end
            foreach (phys[p].phy.received[i]) begin
              sent_back_t b;
              b.data = {};
              foreach (phys[p].phy.received[i].data[k])
                b.data.push_back(phys[p].phy.received[i].data[k]);
              b.start_time = phys[p].phy.received[i].start_time;
              b.start_time_base = phys[p].phy.received[i].start_time_base;
              b.preamble_ok = phys[p].phy.received[i].preamble_ok;
              sent_back[p].push_back(b);
            end
            tx_gap_errors[p] = phys[p].phy.tx_gap_errors;
            tx_preamble_errors[p] = phys[p].phy.tx_preamble_errors;
            tx_timing_errors[p] = phys[p].phy.tx_timing_errors;
          end
          default: ;
        endcase
        done[r.ticket] = 1'b1;
      end
    end
  end

  // Domain resets through their PLL lock, as the design requests them
  // The lock is forced high again afterwards instead of released, because a released lock keeps the forced value
  // until the PLL model drives it again, which it never does once locked.
  task automatic pulse_domain_reset(input string domain, input realtime width);
    case (domain)
      "ecc":  force dut.clocks.lock_b = 1'b0;
      "onfi": force dut.clocks.lock_c = 1'b0;
      "sys":  force dut.clocks.sys_reset_sync.async_rst = 1'b1;
      "usb":  force dut.bridge.usb_reset_request = 1'b1;
      default: begin
        force dut.clocks.lock_a = 1'b0;
        force dut.clocks.lock_b = 1'b0;
        force dut.clocks.lock_c = 1'b0;
      end
    endcase
    #(width);
    case (domain)
      "ecc":  force dut.clocks.lock_b = 1'b1;
      "onfi": force dut.clocks.lock_c = 1'b1;
      "sys":  release dut.clocks.sys_reset_sync.async_rst;
      "usb":  release dut.bridge.usb_reset_request;
      default: begin
        force dut.clocks.lock_a = 1'b1;
        force dut.clocks.lock_b = 1'b1;
        force dut.clocks.lock_c = 1'b1;
      end
    endcase
  endtask

  // Serve every other request
  initial begin
    forever begin
      request_t    r;
      int          result;
      logic [31:0] data;
      while (requests.size() == 0)
        #20;
      r = requests.pop_front();
      case (r.kind)
        REQ_HOST_READ: begin
          host.read_register(16'(r.arguments[0]), data, result, 200000.0);
          status[r.ticket] = result;
          word[r.ticket]   = data;
        end
        REQ_HOST_WRITE: begin
          host.write_register(16'(r.arguments[0]), 32'(r.arguments[1]), result, 200000.0);
          status[r.ticket] = result;
        end
        REQ_HOST_PAGE: begin
          byte page_bytes[$];
          host.read_page(32'(r.arguments[0]), result, page_bytes, 2000000.0, 20000.0);
          status[r.ticket] = result;
          ring_page = {};
          foreach (page_bytes[i])
            ring_page.push_back(page_bytes[i]);
        end
        REQ_HOST_CLOCK_GAP:
          // Stop CLKOUT after a delay, or once the host has received a number of further bytes
          fork
            automatic real gap_start = r.values[0];
            automatic real gap_width = r.values[1];
            automatic int  gap_bytes = host.bytes_from_device + r.arguments[0];
            begin
              realtime give_up;
              #(gap_start);
              give_up = $realtime + 3.0e6;
              while (host.bytes_from_device < gap_bytes && $realtime < give_up)
                #100;
              if (host.bytes_from_device >= gap_bytes) begin
                host.stop_clock();
                #(gap_width);
                host.start_clock();
              end
            end
          join_none
        REQ_HOST_EXPECT_LOSS: begin
          host.expect_loss = r.arguments[0] != 0;
          host_stray_bytes = host.discard_received();
          if (r.arguments[1] != 0)
            host.purge();
        end
        REQ_USB_RESET:
          // Offer a register read while the bridge's usb_clk domain is held in reset
          fork
            begin
              force dut.bridge.usb_reset_request = 1'b1;
              #(r.values[0]);
              release dut.bridge.usb_reset_request;
            end
            begin
              #(r.values[0] / 2.0);
              host.read_register(16'(r.arguments[0]), data, result, 200000.0);
              status[r.ticket] = result;
              word[r.ticket]   = data;
            end
          join
        REQ_EXPORT: begin
          sdram_errors[0]      = sdram_a.error_total;
          sdram_errors[1]      = sdram_b.error_total;
          host_protocol_errors = host.protocol_errors;
          host_timing_errors   = host.timing_errors;
          host_losses          = host.losses;
          power_protected      = power.protected_seen;
          power_hold_up        = power.hold_up_used();
          power_within_hold_up = power.within_hold_up();
        end
        REQ_DOMAIN_RESET: begin
          pulse_domain_reset(r.text, r.values[0]);

          // Raise PPS so that the first sys_clk edge after the reset samples it
          if (r.arguments[0] == 1) begin
            wait (!dut.sys_rst);
            #0.5;
            count_result[r.ticket] = longint'(dut.time_now);
            time_result[r.ticket] = $realtime;
            pps = 1'b1;
            #200;
            pps = 1'b0;
          end
        end
        REQ_PPS: begin
          #(r.values[0]);
          count_result[r.ticket] = longint'(dut.time_now);
          pps = 1'b1;
          #200;
          pps = 1'b0;
        end
        REQ_POWER_FAIL:
          power.fail();
        REQ_POWER_RESTORE:
          power.restore();
        REQ_POWER_PULSE: begin
          // Center the pulse on a sys_clk rising edge when asked, one measured period after the last one
          if (r.arguments[0] == 1) begin
            realtime last_rise;
            @(posedge dut.sys_clk);
            last_rise = $realtime;
            @(posedge dut.sys_clk);
            #(($realtime - last_rise) - r.values[0] / 2.0);
          end
          time_result[r.ticket] = $realtime;
          power.glitch(r.values[0]);
          count_result[r.ticket] = longint'(dut.power_fail_sync.stage[0]);
        end
        REQ_RING_PAGE: begin
          // Ring byte address bit 8 selects the device, and the device word is {address[25:9], address[7:2]}
          ring_page = {};
          for (int offset = 0; offset < r.arguments[1]; offset += 4) begin
            automatic logic [25:0] address = 26'(r.arguments[0] * PAGE_BYTES + offset);
            automatic logic [31:0] value = address[8] ? sdram_b.peek({address[25:9], address[7:2]})
                                            : sdram_a.peek({address[25:9], address[7:2]});
            for (int j = 0; j < 4; j++)
              ring_page.push_back(value[8*j +: 8]);
          end
        end
        REQ_SDRAM_LAPSE: begin
          sdram_a.allow_refresh_lapse(1'b1);
          sdram_b.allow_refresh_lapse(1'b1);
        end
        default: ;
      endcase
      done[r.ticket] = 1'b1;
    end
  end

  // Channel commands and completions at the manager's ports
  // Erase rules of the flash manager chapter: the erases of the preparation run between a write of record and
  // record_start, any number of them on a channel and one at a time on a LUN, and no RESET LUN aborts them. Every
  // later erase is an erase ahead, at most one in flight per channel. No erase of any kind is taken after power fail.
  localparam int LUNS_TB = 4;
  bit prepare_erase_open [CHANNELS][LUNS_TB];
  bit ahead_erase_open [CHANNELS][LUNS_TB];
  bit preparing;
  int recording_seen;
  bit power_fail_counting;
  longint power_fail_cycles;
  bit notice_pending [CHANNELS];

  always @(negedge power_fail_n)
    power_fail_pin_at = $realtime;

  // A channel takes no command from the start of an ecc_clk or onfi_clk reset until its reset notice
  always @(negedge dut.clocks.lock_b or negedge dut.clocks.lock_c)
    if (dut.clocks.lock_a)
      for (int c = 0; c < CHANNELS; c++)
        notice_pending[c] = 1'b1;

  // A sys_clk reset ends every operation of the manager
  always @(posedge dut.sys_rst) begin
    preparing = 1'b0;
    recording_seen = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      notice_pending[c] = 1'b0;
      prepare_erase_open[c] = '{default: 1'b0};
      ahead_erase_open[c] = '{default: 1'b0};
    end
  end

  // Fire an armed domain reset at its event
  task automatic fire_trigger();
    trigger.armed = 1'b0;
    repeat (trigger.delay_cycles)
      @(posedge dut.sys_clk);
    trigger_fired    = 1'b1;
    trigger_fired_at = $realtime;
    pulse_domain_reset(trigger.domain, trigger.width);
  endtask

  always @(posedge dut.sys_clk)
    if (trigger.armed)
      for (int c = 0; c < CHANNELS; c++)
        if (c == trigger.channel &&
            ((trigger.kind == EVENT_COMMAND && dut.command_valid[c] && dut.command_ready[c] &&
              dut.command[c].op == trigger.op &&
              (trigger.page_number < 0 || int'(dut.command[c].page_number) == trigger.page_number)) ||
             (trigger.kind == EVENT_DONE && dut.done_valid[c] && dut.done[c].op == trigger.op &&
              (trigger.page_number < 0 || int'(dut.done[c].page_number) == trigger.page_number) &&
              (trigger.block < 0 || int'(dut.done[c].row.block) == trigger.block))))
          fork
            fire_trigger();
          join_none

  always @(posedge dut.ecc_clk)
    if (trigger.armed && trigger.kind == EVENT_DECODE && dut.decode_out_valid[trigger.channel])
      fork
        fire_trigger();
      join_none

  always @(posedge dut.sys_clk) begin
    // Start the rules afresh when the manager takes a write of record, and end the preparation at record_start
    if (int'(dut.recording) != recording_seen) begin
      if (int'(dut.recording) == recording_seen + 1) begin
        preparing           = 1'b1;
        power_fail_counting = 1'b0;
        record_write_at     = $realtime;
      end
      recording_seen = int'(dut.recording);
    end
    if (dut.record_start) begin
      preparing       = 1'b0;
      record_start_at = $realtime;
    end
    if (dut.mode_write && dut.mode_write_value == MODE_IDLE)
      idle_write_at = $realtime;

    // Count sys_clk edges from the first one at which the manager sees power_fail, which loads its flush deadline
    if (power_fail_counting)
      power_fail_cycles++;
    if (dut.power_fail && !power_fail_counting) begin
      power_fail_counting = 1'b1;
      power_fail_cycles   = 0;
      power_fail_seen_at  = $realtime;
    end

    for (int c = 0; c < CHANNELS; c++) begin
      if (dut.command_valid[c] && dut.command_ready[c] && notice_pending[c]) begin
        notice_rule_errors++;
        $display("%t ERROR channel %0d: command taken between a domain reset and the reset notice", $realtime, c);
      end
      if (dut.command_valid[c] && dut.command_ready[c]) begin
        command_event_t e;
        e.at          = $realtime;
        e.channel     = c;
        e.op          = dut.command[c].op;
        e.attempt     = int'(dut.command[c].attempt);
        e.page_number = int'(dut.command[c].page_number);
        e.pair_number = (e.op == OP_PROGRAM_PAIR) ? e.page_number + CHANNELS : -1;
        e.row         = dut.command[c].row;
        e.power_fail_cycles = power_fail_counting ? power_fail_cycles : -1;
        command_log.push_back(e);
        if (e.op == OP_ERASE_PAIR) begin
          automatic int lun = int'(e.row.lun);
          if (prepare_erase_open[c][lun] || ahead_erase_open[c][lun]) begin
            erase_rule_errors++;
            $display("%t ERROR channel %0d: erase issued to LUN %0d with an erase open", $realtime, c, lun);
          end
          if (!preparing && ahead_erase_open[c].or() != 0) begin
            erase_rule_errors++;
            $display("%t ERROR channel %0d: second erase ahead issued", $realtime, c);
          end
          if (power_fail_counting && power_fail_cycles > ISSUE_CYCLES) begin
            erase_after_power_fail++;
            $display("%t ERROR channel %0d: erase issued %0d cycles after the manager saw power fail", $realtime, c,
                     power_fail_cycles);
          end
          if (preparing)
            prepare_erase_open[c][lun] = 1'b1;
          else
            ahead_erase_open[c][lun] = 1'b1;
        end
        if (e.op == OP_RESET_LUN && prepare_erase_open[c][int'(e.row.lun)]) begin
          erase_rule_errors++;
          $display("%t ERROR channel %0d: RESET LUN aborts a preparation erase of LUN %0d", $realtime, c, e.row.lun);
        end
      end
      if (dut.done_valid[c] && dut.done_ready[c]) begin
        done_event_t d;
        d.at            = $realtime;
        d.channel       = c;
        d.op            = dut.done[c].op;
        d.attempt       = int'(dut.done[c].attempt);
        d.page_number   = int'(dut.done[c].page_number);
        d.row           = dut.done[c].row;
        d.failed        = dut.done[c].failed;
        d.uncorrectable = dut.done[c].uncorrectable;
        done_log.push_back(d);
        // Close the erase of the LUN, also when a RESET LUN aborted it
        if (d.op == OP_ERASE_PAIR || d.op == OP_RESET_LUN) begin
          prepare_erase_open[c][int'(d.row.lun)] = 1'b0;
          ahead_erase_open[c][int'(d.row.lun)] = 1'b0;
        end
      end
      if (dut.channel_reset[c]) begin
        channel_resets_seen[c]++;
        prepare_erase_open[c] = '{default: 1'b0};
        ahead_erase_open[c] = '{default: 1'b0};
        notice_pending[c] = 1'b0;
      end
    end
  end

  // Handshake counts at the main internal interfaces, printed with +probe_us=<period>
  longint probe_frames [PORTS];
  longint probe_requests [REQUESTERS];
  longint probe_write_done;
  longint probe_page_close;
  longint probe_commands;
  longint probe_done;
  longint probe_tx_frames [PORTS];

  always @(posedge dut.sys_clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (dut.rx_frame_valid[p] && dut.rx_frame_ready[p])
        probe_frames[p]++;
      if (dut.tx_frame_valid[p] && dut.tx_frame_ready[p])
        probe_tx_frames[p]++;
    end
    for (int q = 0; q < REQUESTERS; q++)
      if (dut.ring_request_valid[q] && dut.ring_request_ready[q])
        probe_requests[q]++;
    if (dut.ring_write_done[REQUESTER_WRITER])
      probe_write_done++;
    if (dut.page_close_valid && dut.page_close_ready)
      probe_page_close++;
    for (int c = 0; c < CHANNELS; c++) begin
      if (dut.command_valid[c] && dut.command_ready[c])
        probe_commands++;
      if (dut.done_valid[c] && dut.done_ready[c])
        probe_done++;
    end
  end

  initial begin
    int period;
    if ($value$plusargs("probe_us=%d", period))
      forever begin
        logic [CHANNELS-1:0] offered;
        logic [CHANNELS-1:0] accepted;
        #(1000.0 * period);
        for (int c = 0; c < CHANNELS; c++) begin
          offered[c]  = dut.command_valid[c];
          accepted[c] = dut.command_ready[c];
        end
        $display("%t probe: command valid %b ready %b op0 %0d", $realtime, offered, accepted, dut.command[0].op);
        $display("%t probe: R/B# %b CE# %b WP# %b | mode %0d busy %0d enable %0d sdram %0d | rx %0d %0d %0d %0d | tx %0d %0d %0d %0d | writer %0d done %0d | reader %0d | movers %0d | bridge %0d | closed %0d | commands %0d done %0d",
                 $realtime, onfi_rb_n, onfi_ce_n, onfi_wp_n, dut.mode, dut.busy, dut.record_enable, dut.sdram_init_done,
                 probe_frames[0], probe_frames[1], probe_frames[2], probe_frames[3],
                 probe_tx_frames[0], probe_tx_frames[1], probe_tx_frames[2], probe_tx_frames[3],
                 probe_requests[REQUESTER_WRITER], probe_write_done, probe_requests[REQUESTER_READER],
                 probe_requests[0] + probe_requests[1] + probe_requests[2] + probe_requests[3] + probe_requests[4] +
                 probe_requests[5] + probe_requests[6] + probe_requests[7], probe_requests[REQUESTER_BRIDGE],
                 probe_page_close, probe_commands, probe_done);
      end
  end

  // Bus cycles of channel 0 at the pins, printed with +bus_trace
  bit bus_trace;
  initial bus_trace = $test$plusargs("bus_trace");

  always @(posedge onfi_we_n[0])
    if (bus_trace)
      $display("%t bus: WE# rise CE# %b CLE %b ALE %b DQ %02h", $realtime, onfi_ce_n[0], onfi_cle[0], onfi_ale[0],
               onfi_dq[7:0]);

  always @(posedge onfi_re_n[0])
    if (bus_trace)
      $display("%t bus: RE# rise DQ %02h", $realtime, onfi_dq[7:0]);

  always @(onfi_cle[0] or onfi_ale[0])
    if (bus_trace)
      $display("%t bus: CLE %b ALE %b WE# %b", $realtime, onfi_cle[0], onfi_ale[0], onfi_we_n[0]);

  // Scenario
  initial begin
    recorder_tb_env env;
    env = new(BLOCKS_PER_LUN_TB, PAGES_PER_BLOCK_TB, RING_PAGES_TB, FLASH_TIME_SCALE);
    env.run();
  end

endmodule
