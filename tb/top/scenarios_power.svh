// Power-fail and status scenarios

    // Comma-separated list of integers from a plusarg
    function void plus_list(input string name, input int default_value, output int values [$]);
      string text;
      int    start = 0;
      values = {};
      if (!$value$plusargs({name, "=%s"}, text)) begin
        values.push_back(default_value);
        return;
      end
      for (int i = 0; i <= text.len(); i++)
        if (i == text.len() || text[i] == ",") begin
          values.push_back(text.substr(start, i - 1).atoi());
          start = i + 1;
        end
    endfunction

    task power_pulse(input real width, input bit on_edge, output bit sampled);
      request_t r = make(REQ_POWER_PULSE);
      int       ticket;
      r.values[0] = width;
      r.arguments[0] = on_edge;
      call(r, ticket);
      sampled = count_result[ticket] != 0;
      step($sformatf("power_fail_n low for %0.1f ns from %0.3f ns, first synchronizer flip-flop %s at its end",
                     width, time_result[ticket], sampled ? "high" : "low"));
    endtask

    // Record at line rate from the instant MODE changes to record, and assert power fail a set time later
    task pfail_early_point(input int fail_at_us, input bit with_replay);
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          erases_done;
      int          index_erases_done;
      realtime     record_at;
      logic [31:0] value;
      logic [31:0] closed;
      logic [15:0] masks [int];
      bit          reached;

      step($sformatf("record, power fail %0d us after the record write", fail_at_us));
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      export_models();
      first_wire_now(first_wire);
      fork
        reg_write(REG_MODE, 32'(MODE_RECORD), 0, CHECK_REGISTER_MODE, "record");
        begin
          while (!led_pins[1])
            #1;
          record_at = $realtime;

          // Start the frames after the ports have seen record mode, because a port takes none in its first 32 RXC
          // cycles of it
          #2000;
          t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
          for (int port = 0; port < PORTS; port++)
            queue_traffic(port, t);
        end
      join
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      check(CHECK_SCENARIO, $realtime <= record_at + 1000.0 * fail_at_us,
            $sformatf("traffic queued %0.1f us after the record write, later than the power fail",
                      ($realtime - record_at) / 1000.0));
      if ($realtime < record_at + 1000.0 * fail_at_us)
        #(record_at + 1000.0 * fail_at_us - $realtime);

      // Count the erases passed before the warning
      erases_done = 0;
      index_erases_done = 0;
      foreach (done_log[i])
        if (done_log[i].at >= record_at && done_log[i].op == OP_ERASE_PAIR && !done_log[i].failed) begin
          erases_done++;
          if (done_log[i].channel < 2 && done_log[i].row.lun == 0 && done_log[i].row.block == 0)
            index_erases_done++;
        end
      step($sformatf("power-fail warning: %0d erases passed since the record write, %0d of them index pairs",
                     erases_done, index_erases_done));
      call(make(REQ_POWER_FAIL), ticket);
      for (int k = 0; k < 25000; k++) begin
        export_models();
        if (power_protected)
          break;
        #1000;
      end
      check(CHECK_POWER_FAIL, power_within_hold_up,
            $sformatf("WP# %s after the power-fail warning",
                      power_protected ? $sformatf("asserted %0.3f ms", power_hold_up / 1.0e6) : "never asserted"));
      wait_mode(MODE_IDLE, 1000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear after the flush");
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4] && value[5], $sformatf("STATUS 0x%02h after the flush", value));
      wait_phys_idle(10000000.0);

      // Check that every closed page is programmed and named by the closing index
      settle_counters();
      reg_read(REG_PAGES_CLOSED, closed);
      check_run_recording(recording, first_wire, 1'b1);
      check(CHECK_POWER_FAIL, closed != 0, "no page closed by the flush");
      check(CHECK_POWER_FAIL, 32'(recorded_pages) == closed,
            $sformatf("%0d pages in the run of programmed pages, %0d pages closed", recorded_pages, closed));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == closed, $sformatf("PAGES_PROGRAMMED %0d, %0d pages closed", value, closed));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == closed - 1, $sformatf("LAST_PAGE %0d, %0d pages closed", value, closed));

      call(make(REQ_POWER_RESTORE), ticket);
      #2000;
      if (!with_replay)
        return;
      if (recorded_pages == 0 || recorded.size() == 0) begin
        check(CHECK_SCENARIO, 1'b0, "replay after the power fail not run: no record in the run of programmed pages");
        return;
      end
      run_replay(0, masks, 20000, 20000000.0, recorded_pages - 1);
    endtask

    // Power fail at each instant of +pfail_at_us while the first erases of a recording run, then a replay
    task scenario_pfail_early();
      int  instants [$];
      real ppm [PORTS] = '{25.0, -65.0, 45.0, -5.0};
      plus_list("pfail_at_us", 150, instants);
      step($sformatf("block pair erase %0.0f us", 6000.0 * flash_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();
      foreach (instants[i])
        pfail_early_point(instants[i], i == instants.size() - 1);
    endtask

    // A 4 ns pulse on power_fail_n is ignored, a 1 us pulse is taken
    task scenario_pfail_glitch();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      bit          sampled;
      bit          reached;
      real         ppm [PORTS] = '{-35.0, 75.0, 15.0, -50.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 2, idle_percent: 40, max_idle: 200, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // Ignore a 4 ns pulse around one sys_clk edge while frames arrive
      #(40000.0 + traffic_random(5000));
      power_pulse(4.0, 1'b1, sampled);
      check(CHECK_SCENARIO, sampled, "the first synchronizer flip-flop did not sample the 4 ns pulse");
      #5000;
      reg_read(REG_MODE, value);
      check(CHECK_POWER_FAIL, value[1:0] == MODE_RECORD, $sformatf("MODE reads %0d after a 4 ns pulse", value[1:0]));
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, !value[4] && !value[0], $sformatf("STATUS 0x%02h after a 4 ns pulse", value));
      wait_phys_idle(10000000.0);
      reg_read(REG_MODE, value);
      check(CHECK_POWER_FAIL, value[1:0] == MODE_RECORD,
            $sformatf("MODE reads %0d once the traffic has ended", value[1:0]));
      check_pages_closed(first_wire);
      stop_recording(20000000.0);
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, !value[4], $sformatf("STATUS 0x%02h after the stop", value));
      check_recording(recording, 1'b1, 0, first_wire);

      // Take a 1 us pulse, longer than any the filter rejects, once the first erases of the next recording are over
      start_recording(recording, first_wire);
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      #(250000.0 + traffic_random(5000));
      power_pulse(1000.0, 1'b0, sampled);
      wait_mode(MODE_IDLE, 25000000.0, reached);
      check(CHECK_POWER_FAIL, reached, "MODE did not read idle with BUSY clear after a 1 us pulse");
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4] && value[5], $sformatf("STATUS 0x%02h after a 1 us pulse", value));
      wait_phys_idle(10000000.0);
      check_run_recording(recording, first_wire, 1'b1);
    endtask

    // LED 3 against the sticky error bits of ERRORS, sampled before and after a read
    task led_error_read(input string what, input int bit_number);
      logic [31:0] value;
      settle_counters();
      check(CHECK_REGISTER_VALUE, led_pins[3] == 1'b1,
            $sformatf("%s: led reads 0x%01h before ERRORS is read, LED 3 dark", what, led_pins));
      reg_read(REG_ERRORS, value);
      check(CHECK_REGISTER_VALUE, value[bit_number], $sformatf("%s: ERRORS reads 0x%02h, bit %0d clear", what, value,
                                                               bit_number));
      #2000;
      check(CHECK_REGISTER_VALUE, led_pins[3] == 1'b0,
            $sformatf("%s: led reads 0x%01h after ERRORS was read, LED 3 lit", what, led_pins));
    endtask

    task scenario_led_errors();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      logic [15:0] masks [int];
      bit          failed_seen = 1'b0;
      bit          full_seen = 1'b0;
      bit          sampled;
      int          drops = 0;
      int          page = 1;
      int          sector = -1;
      real         ppm [PORTS] = '{55.0, -10.0, -70.0, 20.0};

      phy_clocks(ppm, 0.02);
      power_up();
      reg_read(REG_ERRORS, value);
      #2000;
      check(CHECK_REGISTER_VALUE, led_pins == 4'b0001, $sformatf("led reads 0x%01h in idle after power-up", led_pins));

      // Fail the program of page 0 (set by +onfi0_fail_program)
      step("recording whose program of page 0 fails");
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 40, max_idle: 200, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(10000000.0);
      stop_recording(20000000.0);
      foreach (done_log[i])
        if (done_log[i].page_number == 0 && done_log[i].failed &&
            done_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR})
          failed_seen = 1'b1;
      check(CHECK_SCENARIO, failed_seen, "no program of page 0 reported FAIL");
      led_error_read("program failure", 0);

      // Fill the ring at line rate, so that frames are dropped
      step("recording at line rate until frames are dropped");
      start_recording(recording, first_wire);
      for (int k = 0; k < plus_int("drop_frames", 100); k++)
        for (int port = 0; port < PORTS; port++) begin
          bytes_t frame;
          make_frame(port, next_frame_id, 1200 + traffic_random(301), 1'b0, frame);
          phy_send(port, next_frame_id, frame, 12, -1);
          next_frame_id++;
        end
      while (phy_queued[0] != 0) begin
        reg_read(REG_STATUS, value);
        if (value[2])
          full_seen = 1'b1;
        #5000;
      end
      wait_phys_idle(20000000.0);
      stop_recording(20000000.0);
      settle_counters();
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_DROPS), value);
        drops += int'(value);
      end
      check(CHECK_SCENARIO, full_seen && drops > 0,
            $sformatf("ring full %0s, %0d frames dropped", full_seen ? "seen" : "never seen", drops));
      led_error_read("dropped frame", 2);
      check_recording(recording, 1'b0, 1, first_wire);

      // Replay with an uncorrectable sector that holds a whole record header of page 1
      step("replay with an uncorrectable sector");
      foreach (recorded[i])
        if (sector < 0 && recorded[i].page == page && recorded[i].offset / SECTOR_BYTES >= 1 &&
            (recorded[i].offset + RECORD_HEADER_BYTES - 1) / SECTOR_BYTES == recorded[i].offset / SECTOR_BYTES)
          sector = recorded[i].offset / SECTOR_BYTES;
      check(CHECK_SCENARIO, sector >= 0 && flash_copies.exists(page),
            $sformatf("no sector of page %0d holds a whole record header", page));
      if (sector >= 0 && flash_copies.exists(page)) begin
        request_t        r;
        int              ticket;
        flash_location_t where = flash_copies[page][0];
        r = make(REQ_FLASH_INJECT, where.channel);
        r.arguments[0] = where.channel;
        r.arguments[1] = where.lun;
        r.arguments[2] = where.block;
        r.arguments[3] = where.page;
        r.arguments[4] = sector;
        r.arguments[5] = 40;
        call(r, ticket);
        masks[page] = '0;
        masks[page][sector] = 1'b1;
        step($sformatf("40 bit errors in page %0d sector %0d at %s", page, sector, location_text(where)));
        run_replay(0, masks, 20000, 20000000.0);
        led_error_read("uncorrectable sector", 1);
      end

      // Pulse power_fail_n for 20 us in idle
      step("power-fail pulse of 20 us in idle");
      power_pulse(20000.0, 1'b0, sampled);
      #2000;
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4], $sformatf("STATUS 0x%02h after a 20 us pulse", value));
      reg_read(REG_ERRORS, value);
      #2000;
      check(CHECK_REGISTER_VALUE, led_pins[3] == 1'b0,
            $sformatf("power fail in idle: led reads 0x%01h after ERRORS (0x%02h) was read, LED 3 lit", led_pins,
                      value));
    endtask

    // Power fail shortly after the record request at the assumed flash times, with the first spare erase of LUN 0 on
    // channel 1 failing
    // The index erase and the failed spare erase of that LUN end 12 ms after the request, past the erase cut-off
    // 7.4 ms after power fail, so the spare is not erased again. Pair 0 of the LUN (pages 1 and 9) then lowers the
    // flush end to page 1, and the closing index names page 0 alone.
    task scenario_pfail_erase_late();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          fail_at_us = plus_int("pfail_at_us", 200);
      int          retries = 0;
      int          index_copies_done = 0;
      realtime     record_at;
      realtime     pin_at;
      realtime     failed_at = 0;
      realtime     last_erase_at = 0;
      realtime     index_done_at = 0;
      realtime     erase_limit;
      logic [31:0] value;
      logic [31:0] closed;
      bit          reached;
      request_t    r;
      real         ppm [PORTS] = '{15.0, -45.0, 70.0, -25.0};

      step($sformatf("block pair erase %0.0f us", 6000.0 * flash_time_scale));
      check(CHECK_SCENARIO, flash_time_scale == 1.0,
            $sformatf("flash time scale %0.3f, the scenario needs the assumed times", flash_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();

      // Fail the erase of block pair 1 of LUN 0 on channel 1, the LUN's first spare after the index block pair
      r = make(REQ_FLASH_FAIL_ERASE, 1);
      r.arguments[1] = 0;
      r.arguments[2] = 2;
      call(r, ticket);

      // Record at line rate from the instant MODE changes to record
      step($sformatf("record, power fail %0d us after the record write", fail_at_us));
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      export_models();
      first_wire_now(first_wire);
      fork
        reg_write(REG_MODE, 32'(MODE_RECORD), 0, CHECK_REGISTER_MODE, "record");
        begin
          while (!led_pins[1])
            #1;
          record_at = $realtime;
          #2000;
          t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
          for (int port = 0; port < PORTS; port++)
            queue_traffic(port, t);
        end
      join
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      if ($realtime < record_at + 1000.0 * fail_at_us)
        #(record_at + 1000.0 * fail_at_us - $realtime);
      step("power-fail warning");
      call(make(REQ_POWER_FAIL), ticket);
      pin_at = power_fail_pin_at;
      for (int k = 0; k < 1250; k++) begin
        export_models();
        if (power_protected)
          break;
        #20000;
      end
      check(CHECK_POWER_FAIL, power_within_hold_up,
            $sformatf("WP# %s after the power-fail warning",
                      power_protected ? $sformatf("asserted %0.3f ms", power_hold_up / 1.0e6) : "never asserted"));
      wait_mode(MODE_IDLE, 1000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear after the flush");
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4] && value[5], $sformatf("STATUS 0x%02h after the flush", value));

      // The filter passes power fail to the manager within 536 ns of the pin, and its first sampling edge follows
      check(CHECK_POWER_FAIL, power_fail_seen_at - pin_at <= 544.0,
            $sformatf("the manager sees power fail %0.1f ns after the pin", power_fail_seen_at - pin_at));
      step($sformatf("power fail seen %0.1f ns after the pin", power_fail_seen_at - pin_at));

      // The failed erase ends after the cut-off, and no erase starts after it
      erase_limit = power_fail_seen_at + 8.0 * real'(ERASE_CUTOFF_CYCLES + ISSUE_CYCLES);
      foreach (done_log[i])
        if (done_log[i].channel == 1 && done_log[i].op == OP_ERASE_PAIR && done_log[i].row.lun == 0 &&
            done_log[i].row.block == 2 && done_log[i].failed && failed_at == 0)
          failed_at = done_log[i].at;
      check(CHECK_SCENARIO, failed_at != 0, "the erase of block pair 1 of LUN 0 on channel 1 did not fail");
      check(CHECK_SCENARIO, failed_at > erase_limit,
            $sformatf("the failed erase ended %0.3f ms after power fail, before the erase cut-off",
                      (failed_at - pin_at) / 1.0e6));
      step($sformatf("erase of channel 1 LUN 0 block pair 1 failed %0.3f ms after power fail",
                     (failed_at - pin_at) / 1.0e6));
      foreach (command_log[i])
        if (command_log[i].op == OP_ERASE_PAIR && command_log[i].at >= pin_at) begin
          if (command_log[i].at > last_erase_at)
            last_erase_at = command_log[i].at;
          if (failed_at != 0 && command_log[i].at > failed_at && command_log[i].channel == 1 &&
              command_log[i].row.lun == 0)
            retries++;
        end
      check(CHECK_POWER_FAIL, retries == 0,
            $sformatf("%0d erases of LUN 0 on channel 1 after its failed erase, past the cut-off", retries));
      check(CHECK_POWER_FAIL, last_erase_at <= erase_limit,
            $sformatf("last erase taken %0.3f ms after power_fail_n asserted, cut-off %0.3f ms",
                      (last_erase_at - pin_at) / 1.0e6, (erase_limit - pin_at) / 1.0e6));
      if (last_erase_at != 0)
        step($sformatf("last erase taken %0.3f ms after power_fail_n asserted", (last_erase_at - pin_at) / 1.0e6));

      // Closing index on channels 0 and 1 within the hold-up
      foreach (done_log[i])
        if (done_log[i].op == OP_PROGRAM_INDEX && !done_log[i].failed && done_log[i].at >= pin_at) begin
          index_copies_done++;
          if (done_log[i].at > index_done_at)
            index_done_at = done_log[i].at;
        end
      check(CHECK_POWER_FAIL, index_copies_done == 2 && index_done_at - pin_at <= 20.0e6,
            $sformatf("%0d closing index programs passed, the last %0.3f ms after power fail", index_copies_done,
                      (index_done_at - pin_at) / 1.0e6));
      step($sformatf("closing index programmed %0.3f ms after power fail", (index_done_at - pin_at) / 1.0e6));

      // The run ends before page 1, which waits for the failed spare
      wait_phys_idle(10000000.0);
      settle_counters();
      reg_read(REG_PAGES_CLOSED, closed);
      check(CHECK_SCENARIO, closed >= 2, $sformatf("%0d pages closed, page 1 must close", closed));
      check_run_recording(recording, first_wire, 1'b1);
      check(CHECK_POWER_FAIL, recorded_pages == 1,
            $sformatf("%0d pages in the run, the flush end at page 1 leaves page 0 alone", recorded_pages));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == 32'(recorded_pages),
            $sformatf("PAGES_PROGRAMMED %0d, %0d pages in the run", value, recorded_pages));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == 32'(recorded_pages - 1),
            $sformatf("LAST_PAGE %0d, %0d pages in the run", value, recorded_pages));

      // Report the commands and completions of channels 0 and 1 from power fail on, after every check
      foreach (command_log[i])
        if (command_log[i].channel < 2 && command_log[i].at >= pin_at)
          step($sformatf("channel %0d command %0.3f ms after power fail: op %0d attempt %0d page %0d LUN %0d block %0d",
                         command_log[i].channel, (command_log[i].at - pin_at) / 1.0e6, command_log[i].op,
                         command_log[i].attempt, command_log[i].page_number, command_log[i].row.lun,
                         command_log[i].row.block));
      foreach (done_log[i])
        if (done_log[i].channel < 2 && done_log[i].at >= pin_at)
          step($sformatf("channel %0d completion %0.3f ms after power fail: op %0d attempt %0d page %0d LUN %0d block %0d failed %0d",
                         done_log[i].channel, (done_log[i].at - pin_at) / 1.0e6, done_log[i].op, done_log[i].attempt,
                         done_log[i].page_number, done_log[i].row.lun, done_log[i].row.block, done_log[i].failed));
      call(make(REQ_POWER_RESTORE), ticket);
    endtask

    task run_power_scenario(input string name, output bit handled);
      handled = 1'b1;
      case (name)
        "pfail_early":  scenario_pfail_early();
        "pfail_glitch": scenario_pfail_glitch();
        "led_errors":   scenario_led_errors();
        "pfail_erase_late": scenario_pfail_erase_late();
        default: handled = 1'b0;
      endcase
    endtask
