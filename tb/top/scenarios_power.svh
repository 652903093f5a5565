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

    // Write record and return once MODE reads record (LED 1), with the instants of the write and of MODE record
    task record_request(output int recording, output int first_wire [PORTS], output realtime written_at,
                        output realtime record_at);
      logic [31:0] value;
      realtime     requested_at = $realtime;
      realtime     give_up = $realtime + preparation_bound() + 200000.0;

      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      export_models();
      first_wire_now(first_wire);
      fork
        reg_write(REG_MODE, 32'(MODE_RECORD), 0, CHECK_REGISTER_MODE, "record");
        begin
          while (!led_pins[1] && $realtime < give_up)
            #50;
          record_at = $realtime;
        end
      join
      written_at = record_write_at;
      check(CHECK_REGISTER_MODE, written_at >= requested_at, "the manager did not take the write of record");
      check(CHECK_MODE_END, led_pins[1], $sformatf("MODE did not read record within %0.0f us of the write",
                                                   preparation_bound() / 1000.0));
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      step($sformatf("recording %0d: MODE reads record %0.1f us after the manager took the write", recording,
                     (record_at - written_at) / 1000.0));

      // Ports take no frame in their first 32 RXC cycles of record mode
      if ($realtime < record_at + 2000.0)
        #(record_at + 2000.0 - $realtime);
    endtask

    // Frames of 600 to 1,522 bytes on every port, with gaps that load each port to a share of line rate
    task queue_long_frames(input int frames, input int percent);
      for (int k = 0; k < frames; k++)
        for (int port = 0; port < PORTS; port++) begin
          bytes_t frame;
          int     length = 600 + traffic_random(923);
          int     gap = ((length + 20) * 100 + percent - 1) / percent - length - 8;
          make_frame(port, next_frame_id, length, 1'b0, frame);
          phy_send(port, next_frame_id, frame, (gap < 12) ? 12 : gap, -1);
          next_frame_id++;
        end
    endtask

    // Wait for WP# after a power fail or a stop, polling the pin
    task wait_write_protect(input realtime timeout);
      realtime give_up = $realtime + timeout;
      while (wp_pin && $realtime < give_up)
        #1000;
      export_models();
    endtask

    // Flush after power fail in record mode: WP# within the hold-up, MODE idle, STATUS, the closing index, then every
    // closed page programmed and named by it
    task check_flushed_run(input int recording, input int first_wire [PORTS], input realtime pin_at,
                           output logic [31:0] closed);
      logic [31:0] value;
      bit          reached;
      int          copies = 0;
      realtime     index_done_at = 0;

      wait_write_protect(25000000.0);
      check(CHECK_POWER_FAIL, power_within_hold_up,
            $sformatf("WP# %s after the power-fail warning",
                      power_protected ? $sformatf("asserted %0.3f ms", power_hold_up / 1.0e6) : "never asserted"));
      if (power_protected)
        step($sformatf("WP# asserted %0.3f ms after power_fail_n", power_hold_up / 1.0e6));
      wait_mode(MODE_IDLE, 1000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear after the flush");
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4] && value[5], $sformatf("STATUS 0x%02h after the flush", value));

      // Both copies of the closing index within the hold-up
      foreach (done_log[i])
        if (done_log[i].op == OP_PROGRAM_INDEX && !done_log[i].failed && done_log[i].at >= pin_at) begin
          copies++;
          if (done_log[i].at > index_done_at)
            index_done_at = done_log[i].at;
        end
      check(CHECK_POWER_FAIL, copies == 2 && index_done_at - pin_at <= 20.0e6,
            $sformatf("%0d closing index programs passed, the last %0.3f ms after power fail", copies,
                      (index_done_at - pin_at) / 1.0e6));
      step($sformatf("closing index programmed %0.3f ms after power fail", (index_done_at - pin_at) / 1.0e6));

      wait_phys_idle(10000000.0);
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
    endtask

    // Replay the run of programmed pages after the supply returns
    task replay_flushed_run();
      logic [15:0] masks [int];
      int          ticket;
      call(make(REQ_POWER_RESTORE), ticket);
      #2000;
      if (recorded_pages == 0 || recorded.size() == 0) begin
        check(CHECK_SCENARIO, 1'b0, "replay after the power fail not run: no record in the run of programmed pages");
        return;
      end
      run_replay(0, masks, 20000, 20000000.0, recorded_pages - 1);
    endtask

    // Record at line rate from the instant MODE reads record, and assert power fail a set time later
    task pfail_early_point(input int fail_at_us, input bit with_replay);
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          erases_done = 0;
      int          index_erases_done = 0;
      realtime     written_at;
      realtime     record_at;
      logic [31:0] closed;

      step($sformatf("record, power fail %0d us after MODE reads record", fail_at_us));
      record_request(recording, first_wire, written_at, record_at);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      check(CHECK_SCENARIO, $realtime <= record_at + 1000.0 * fail_at_us,
            $sformatf("traffic queued %0.1f us after MODE read record, later than the power fail",
                      ($realtime - record_at) / 1000.0));
      if ($realtime < record_at + 1000.0 * fail_at_us)
        #(record_at + 1000.0 * fail_at_us - $realtime);

      // Count the erases passed since the write
      foreach (done_log[i])
        if (done_log[i].at >= written_at && done_log[i].op == OP_ERASE_PAIR && !done_log[i].failed) begin
          erases_done++;
          if (done_log[i].channel < 2 && done_log[i].row.lun == 0 && done_log[i].row.block == 0)
            index_erases_done++;
        end
      step($sformatf("power-fail warning: %0d erases passed since the record write, %0d of them index pairs",
                     erases_done, index_erases_done));
      call(make(REQ_POWER_FAIL), ticket);
      check_flushed_run(recording, first_wire, power_fail_pin_at, closed);
      if (with_replay)
        replay_flushed_run();
      else
        call(make(REQ_POWER_RESTORE), ticket);
      #2000;
    endtask

    // Power fail or a write of idle during the preparation of a recording, at_us after the manager took the write
    // Frames arrive from the write on, and none of them may be logged.
    task prepare_stop_point(input int at_us, input bit by_power_fail);
      traffic_t    t;
      int          ticket;
      int          first_command = command_log.size();
      int          first_done;
      int          taken_before = 0;
      int          late = 0;
      int          unfinished = 0;
      int          aborts = 0;
      int          recording;
      string       what = by_power_fail ? "power fail" : "idle write";
      realtime     requested_at = $realtime;
      realtime     written_at;
      realtime     stop_at;
      realtime     give_up;
      logic [31:0] previous;
      logic [31:0] value;
      logic [31:0] status_value;
      bit          reached;

      step($sformatf("record, %s %0d us after the manager takes the write", what, at_us));
      reg_read(REG_RECORDING, previous);
      export_models();
      reg_write(REG_MODE, 32'(MODE_RECORD), 0, CHECK_REGISTER_MODE, "record");
      written_at = record_write_at;
      check(CHECK_REGISTER_MODE, written_at >= requested_at, "the manager did not take the write of record");
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // MODE reads the mode being left while BUSY is set, and no other request is taken
      reg_read(REG_MODE, value);
      reg_read(REG_STATUS, status_value);
      check(CHECK_REGISTER_MODE, value[1:0] == MODE_IDLE && status_value[0],
            $sformatf("MODE %0d and STATUS 0x%02h during the preparation, expected idle with BUSY set", value[1:0],
                      status_value));
      reg_write(REG_MODE, 32'(MODE_REPLAY), 1, CHECK_REGISTER_MODE, "replay requested during the preparation");
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      check(CHECK_REGISTER_VALUE, value == previous + 1,
            $sformatf("RECORDING %0d after the record write, %0d before it", value, previous));
      check(CHECK_SCENARIO, $realtime < written_at + 1000.0 * at_us,
            $sformatf("the register accesses of the preparation ended %0.1f us after the write, after the %s",
                      ($realtime - written_at) / 1000.0, what));
      if ($realtime < written_at + 1000.0 * at_us)
        #(written_at + 1000.0 * at_us - $realtime);
      check(CHECK_SCENARIO, !led_pins[1] && record_start_at < written_at,
            $sformatf("MODE reads record %0.1f us after the write, before the %s", (record_start_at - written_at) / 1000.0,
                      what));

      // Stop the preparation
      first_done = done_log.size();
      if (by_power_fail) begin
        call(make(REQ_POWER_FAIL), ticket);
        stop_at = power_fail_pin_at;
      end else begin
        reg_write(REG_MODE, 32'(MODE_IDLE), 0, CHECK_REGISTER_MODE, "idle during the preparation");
        stop_at = idle_write_at;
        check(CHECK_SCENARIO, stop_at >= written_at, "the manager did not see the write of idle");
      end
      wait_write_protect(25000000.0);
      check(CHECK_POWER_FAIL, !wp_pin && wp_asserted_at >= stop_at && wp_asserted_at - stop_at <= 20.0e6,
            $sformatf("WP# %s after the %s", wp_pin ? "not asserted" :
                      $sformatf("asserted %0.3f ms", (wp_asserted_at - stop_at) / 1.0e6), what));
      give_up = stop_at + 20.0e6;
      wait_mode(MODE_IDLE, give_up - $realtime, reached);
      check(CHECK_MODE_END, reached, $sformatf("MODE did not read idle with BUSY clear within 20 ms of the %s", what));
      if (reached)
        step($sformatf("%s: WP# asserted after %0.1f us, MODE reads idle with BUSY clear after %0.1f us", what,
                       (wp_asserted_at - stop_at) / 1000.0, ($realtime - stop_at) / 1000.0));
      check(CHECK_REGISTER_MODE, record_start_at < written_at, $sformatf("logging started %0.1f us after the write",
                                                                         (record_start_at - written_at) / 1000.0));

      // The recording holds no page and no closing index
      settle_counters();
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, (value[4] || !by_power_fail) && !value[5],
            $sformatf("STATUS 0x%02h after the %s in the preparation", value, what));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == 32'hFFFF_FFFF, $sformatf("LAST_PAGE 0x%08h after the %s", value, what));
      reg_read(REG_PAGES_CLOSED, value);
      check(CHECK_COUNTERS, value == 0, $sformatf("PAGES_CLOSED %0d after the %s", value, what));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == 0, $sformatf("PAGES_PROGRAMMED %0d after the %s", value, what));
      export_models();
      flash_scan(recording);
      check(CHECK_FLASH_COPY, flash_copies.size() == 0,
            $sformatf("%0d pages of recording %0d in flash", flash_copies.size(), recording));
      foreach (index_copies[k]) begin
        bytes_t              raw;
        page_header_fields_t h;
        flash_read(index_copies[k], raw);
        h = parse_page_header(raw);
        check(CHECK_FLASH_COPY, h.recording != recording,
              $sformatf("closing index of recording %0d at %s", recording, location_text(index_copies[k])));
      end

      // No erase taken after the stop; every erase taken before it ran to its end
      for (int i = first_command; i < command_log.size(); i++) begin
        command_event_t e = command_log[i];
        bit             ended = 1'b0;
        if (e.op == OP_RESET_LUN)
          aborts++;
        if (e.op != OP_ERASE_PAIR)
          continue;
        if (by_power_fail ? e.power_fail_cycles > ISSUE_CYCLES : e.at > stop_at + 8.0 * real'(ISSUE_CYCLES))
          late++;
        else
          taken_before++;
        foreach (done_log[k])
          if (done_log[k].at > e.at && done_log[k].channel == e.channel && done_log[k].op == OP_ERASE_PAIR &&
              done_log[k].row.lun == e.row.lun && done_log[k].row.block == e.row.block &&
              done_log[k].attempt == e.attempt)
            ended = 1'b1;
        if (!ended)
          unfinished++;
      end
      check(CHECK_POWER_FAIL, late == 0, $sformatf("%0d erases taken after the %s", late, what));
      check(CHECK_POWER_FAIL, unfinished == 0 && aborts == 0,
            $sformatf("%0d erases without a completion, %0d RESET LUN commands", unfinished, aborts));
      step($sformatf("%0d erases taken before the %s, %0d after it", taken_before, what, late));
      wait_phys_idle(10000000.0);
      if (by_power_fail)
        call(make(REQ_POWER_RESTORE), ticket);
      #5000;
    endtask

    // Power fail in the preparation at +pfail_prepare_us, then at each instant of +pfail_at_us after MODE reads
    // record, then a replay
    task scenario_pfail_early();
      int  prepare_instants [$];
      int  instants [$];
      real ppm [PORTS] = '{25.0, -65.0, 45.0, -5.0};
      plus_list("pfail_prepare_us", 150, prepare_instants);
      plus_list("pfail_at_us", 40, instants);
      step($sformatf("block pair erase %0.0f us", 6000.0 * erase_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();
      foreach (prepare_instants[i])
        prepare_stop_point(prepare_instants[i], 1'b1);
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

    // Commands and completions of a channel from an instant on, for the record of a run
    function void print_channel_log(input int channel, input realtime from);
      foreach (command_log[i])
        if (command_log[i].channel == channel && command_log[i].at >= from)
          step($sformatf("channel %0d command %0.3f ms: op %0d attempt %0d page %0d LUN %0d block %0d page %0d",
                         channel, (command_log[i].at - from) / 1.0e6, command_log[i].op, command_log[i].attempt,
                         command_log[i].page_number, command_log[i].row.lun, command_log[i].row.block,
                         command_log[i].row.page));
      foreach (done_log[i])
        if (done_log[i].channel == channel && done_log[i].at >= from)
          step($sformatf("channel %0d completion %0.3f ms: op %0d attempt %0d page %0d LUN %0d block %0d page %0d failed %0d",
                         channel, (done_log[i].at - from) / 1.0e6, done_log[i].op, done_log[i].attempt,
                         done_log[i].page_number, done_log[i].row.lun, done_log[i].row.block, done_log[i].row.page,
                         done_log[i].failed));
    endfunction

    // The program of page 2, the first of channel 2, fails in LUN 0 block 0 page 0 (set by +onfi2_fail_program=0)
    // while pages 0 to 4 are flushed, and is programmed again on the reserve of that LUN
    task scenario_pfail_program_first();
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          retry = -1;
      bit          failed_seen = 1'b0;
      realtime     written_at;
      realtime     record_at;
      realtime     give_up;
      logic [31:0] closed;
      real         ppm [PORTS] = '{20.0, -35.0, 60.0, -75.0};

      step($sformatf("page program %0.0f us, block pair erase %0.0f us", 1600.0 * flash_time_scale,
                     6000.0 * erase_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();
      record_request(recording, first_wire, written_at, record_at);
      queue_long_frames(plus_frames, 65);

      // Power fail once pages 0 to 3 are closed
      give_up = $realtime + 5000000.0;
      while (pages_closed_now < 4 && $realtime < give_up)
        #200;
      check(CHECK_SCENARIO, pages_closed_now >= 4, $sformatf("%0d pages closed, 4 needed", pages_closed_now));
      step($sformatf("power-fail warning with %0d pages closed", pages_closed_now));
      call(make(REQ_POWER_FAIL), ticket);
      check_flushed_run(recording, first_wire, power_fail_pin_at, closed);

      // Page 2 failed in block pair 0 and passed on another block pair of LUN 0
      foreach (done_log[i])
        if (done_log[i].at > written_at && done_log[i].channel == 2 && done_log[i].page_number == 2 &&
            done_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR}) begin
          if (done_log[i].failed && done_log[i].row.lun == 0 && done_log[i].row.block == 0 &&
              done_log[i].row.page == 0)
            failed_seen = 1'b1;
          else if (!done_log[i].failed)
            retry = i;
        end
      check(CHECK_SCENARIO, failed_seen, "no program of page 2 in LUN 0 block 0 page 0 of channel 2 reported FAIL");
      check(CHECK_POWER_FAIL, retry >= 0 && done_log[retry].row.lun == 0 && done_log[retry].row.block / 2 != 0,
            retry < 0 ? "page 2 not programmed again after its failed program" :
            $sformatf("page 2 programmed again in LUN %0d block %0d page %0d of channel 2", done_log[retry].row.lun,
                      done_log[retry].row.block, done_log[retry].row.page));
      if (retry >= 0)
        step($sformatf("page 2 programmed again in LUN %0d block %0d page %0d, %0.3f ms after power_fail_n",
                       done_log[retry].row.lun, done_log[retry].row.block, done_log[retry].row.page,
                       (done_log[retry].at - power_fail_pin_at) / 1.0e6));
      if (flash_copies.exists(2))
        check(CHECK_FLASH_PLACEMENT, flash_copies[2][0].channel == 2 && flash_copies[2][0].lun == 0 &&
                                     flash_copies[2][0].block / 2 != 0,
              $sformatf("page 2 at %s", location_text(flash_copies[2][0])));
      replay_flushed_run();
    endtask

    // The erase of LUN 0 blocks 2 and 3 of channel +erase_fail_channel fails during the preparation, at the assumed
    // erase time, and power fails 300 us after MODE reads record
    task scenario_pfail_first_erase();
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          channel = plus_int("erase_fail_channel", 0);
      realtime     written_at;
      realtime     record_at;
      realtime     failed_at = 0;
      realtime     repeated_at = 0;
      request_t    r;
      logic [31:0] closed;
      real         ppm [PORTS] = '{15.0, -45.0, 70.0, -25.0};

      step($sformatf("page program %0.0f us, block pair erase %0.0f us", 1600.0 * flash_time_scale,
                     6000.0 * erase_time_scale));
      check(CHECK_SCENARIO, erase_time_scale == 1.0,
            $sformatf("erase time scale %0.3f, the scenario needs the assumed erase time", erase_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();

      // Fail the erase of the LUN's first data block pair after the index pair
      for (int block = 2; block < 4; block++) begin
        r = make(REQ_FLASH_FAIL_ERASE, channel);
        r.arguments[1] = 0;
        r.arguments[2] = block;
        call(r, ticket);
      end
      record_request(recording, first_wire, written_at, record_at);
      queue_long_frames(12, 65);
      if ($realtime < record_at + 300000.0)
        #(record_at + 300000.0 - $realtime);
      step("power-fail warning");
      call(make(REQ_POWER_FAIL), ticket);
      check_flushed_run(recording, first_wire, power_fail_pin_at, closed);

      // Logging started only after the failed erase was repeated on another block pair
      foreach (done_log[i])
        if (done_log[i].channel == channel && done_log[i].op == OP_ERASE_PAIR && done_log[i].row.lun == 0 &&
            done_log[i].at > written_at) begin
          if (done_log[i].row.block == 2 && done_log[i].failed && failed_at == 0)
            failed_at = done_log[i].at;
          else if (failed_at != 0 && done_log[i].row.block / 2 > 1 && !done_log[i].failed && repeated_at == 0)
            repeated_at = done_log[i].at;
        end
      check(CHECK_SCENARIO, failed_at != 0,
            $sformatf("the erase of LUN 0 blocks 2 and 3 on channel %0d did not fail", channel));
      check(CHECK_REGISTER_MODE, repeated_at != 0 && repeated_at < record_at,
            repeated_at == 0 ? "the failed erase was not repeated on another block pair" :
            $sformatf("MODE read record %0.3f ms after the write, the repeated erase passed %0.3f ms after it",
                      (record_at - written_at) / 1.0e6, (repeated_at - written_at) / 1.0e6));
      step($sformatf("erase failed %0.3f ms and repeated %0.3f ms after the write, MODE read record after %0.3f ms",
                     (failed_at - written_at) / 1.0e6, (repeated_at - written_at) / 1.0e6,
                     (record_at - written_at) / 1.0e6));
      print_channel_log(channel, power_fail_pin_at);
      replay_flushed_run();
    endtask

    // Power fail while an erase ahead runs on a LUN whose next pair is closed, with that pair's program failing
    // The erase ahead is aborted, so the pair can only be programmed again on the reserve of the LUN.
    task scenario_pfail_ahead_retry();
      int          first_wire [PORTS];
      int          recording;
      int          ticket;
      int          hits = 0;
      int          target_channel = -1;
      int          target_lun = -1;
      int          target_page = -1;
      int          retry = -1;
      int          aborts = 0;
      bit          failed_seen = 1'b0;
      flash_row_t  target_row;
      realtime     written_at;
      realtime     record_at;
      realtime     give_up;
      request_t    r;
      logic [31:0] closed;
      real         ppm [PORTS] = '{-30.0, 50.0, -10.0, 85.0};

      step($sformatf("page program %0.0f us, block pair erase %0.0f us", 1600.0 * flash_time_scale,
                     6000.0 * erase_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();
      record_request(recording, first_wire, written_at, record_at);
      fork
        queue_long_frames(plus_frames, plus_int("load_percent", 65));
      join_none

      // Look for a LUN with an erase ahead in flight and the plane 0 page of its next pair closed
      give_up = $realtime + 20000000.0;
      while (hits == 0 && $realtime < give_up) begin
        #1000;
        for (int c = 0; c < CHANNELS && hits == 0; c++)
          for (int l = 0; l < LUNS && hits == 0; l++) begin
            int         last = -1;
            int         erase = -1;
            bit         erase_done = 1'b0;
            foreach (command_log[i])
              if (command_log[i].at > record_at && command_log[i].channel == c && command_log[i].row.lun == l) begin
                if (command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} &&
                    (last < 0 || command_log[i].page_number >= command_log[last].page_number))
                  last = i;
                if (command_log[i].op == OP_ERASE_PAIR && last >= 0)
                  erase = i;
              end
            if (last < 0 || erase < 0 || command_log[last].row.page + 1 >= pages_per_block)
              continue;
            foreach (done_log[k])
              if (done_log[k].at > command_log[erase].at && done_log[k].channel == c && done_log[k].row.lun == l &&
                  done_log[k].op == OP_ERASE_PAIR)
                erase_done = 1'b1;
            if (erase_done || pages_closed_now <= command_log[last].page_number + CHANNELS * 2 * LUNS)
              continue;

            // Fail plane 0 of the next pair, in the open block pair, then assert power fail
            target_channel = c;
            target_lun = l;
            target_page = command_log[last].page_number + CHANNELS * 2 * LUNS;
            target_row = command_log[last].row;
            target_row.page = target_row.page + 1;
            r = make(REQ_FLASH_FAIL_PROGRAM, c);
            r.arguments[1] = l;
            r.arguments[2] = int'(target_row.block);
            r.arguments[3] = int'(target_row.page);
            call(r, ticket);
            call(make(REQ_POWER_FAIL), ticket);
            hits++;
            step($sformatf("power fail: channel %0d LUN %0d erases block %0d ahead since %0.1f us, page %0d closed, its program in block %0d page %0d set to fail (%0d pages closed)",
                           c, l, command_log[erase].row.block, ($realtime - command_log[erase].at) / 1000.0,
                           target_page, target_row.block, target_row.page, pages_closed_now));
          end
      end
      check(CHECK_SCENARIO, hits != 0, "no LUN had an erase ahead in flight with the plane 0 page of its next pair closed");
      if (hits == 0) begin
        call(make(REQ_POWER_FAIL), ticket);
        call(make(REQ_POWER_RESTORE), ticket);
        return;
      end
      check_flushed_run(recording, first_wire, power_fail_pin_at, closed);

      // The erase ahead was aborted, the pair failed in the open block pair and passed at page 0 of the reserve
      foreach (command_log[i])
        if (command_log[i].at > power_fail_pin_at && command_log[i].channel == target_channel &&
            command_log[i].op == OP_RESET_LUN && command_log[i].row.lun == target_lun)
          aborts++;
      foreach (done_log[i])
        if (done_log[i].at > power_fail_pin_at && done_log[i].channel == target_channel &&
            done_log[i].page_number == target_page && done_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR}) begin
          if (done_log[i].failed && done_log[i].row == target_row)
            failed_seen = 1'b1;
          else if (!done_log[i].failed)
            retry = i;
        end
      check(CHECK_POWER_FAIL, aborts == 1,
            $sformatf("%0d RESET LUN commands to the erasing LUN after power fail, expected 1", aborts));
      check(CHECK_SCENARIO, failed_seen, $sformatf("the program of page %0d did not fail at its set row", target_page));
      check(CHECK_POWER_FAIL, retry >= 0 && done_log[retry].row.lun == target_lun &&
                              done_log[retry].row.block / 2 != target_row.block / 2 && done_log[retry].row.page == 0,
            retry < 0 ? $sformatf("page %0d not programmed again after its failed program", target_page) :
            $sformatf("page %0d programmed again in LUN %0d block %0d page %0d", target_page, done_log[retry].row.lun,
                      done_log[retry].row.block, done_log[retry].row.page));
      step($sformatf("%0d of 1 aimed power fails hit a LUN with an erase ahead in flight", hits));
      print_channel_log(target_channel, power_fail_pin_at);
      replay_flushed_run();
    endtask

    // Power fail and writes of idle during the preparation, then a recording
    task scenario_pfail_prepare();
      int          power_instants [$];
      int          idle_instants [$];
      int          first_wire [PORTS];
      int          recording;
      traffic_t    t;
      logic [15:0] masks [int];
      real         ppm [PORTS] = '{45.0, -15.0, -60.0, 30.0};

      plus_list("pfail_prepare_us", 150, power_instants);
      plus_list("idle_prepare_us", 150, idle_instants);
      step($sformatf("block pair erase %0.0f us", 6000.0 * erase_time_scale));
      phy_clocks(ppm, 0.02);
      power_up();
      for (int i = 0; i < power_instants.size() || i < idle_instants.size(); i++) begin
        if (i < power_instants.size())
          prepare_stop_point(power_instants[i], 1'b1);
        if (i < idle_instants.size())
          prepare_stop_point(idle_instants[i], 1'b0);
      end

      // The next request records as usual
      step("record after the stopped preparations");
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 2, idle_percent: 30, max_idle: 200, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(10000000.0);
      check_pages_closed(first_wire);
      stop_recording(20000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    task run_power_scenario(input string name, output bit handled);
      handled = 1'b1;
      case (name)
        "pfail_early":  scenario_pfail_early();
        "pfail_glitch": scenario_pfail_glitch();
        "led_errors":   scenario_led_errors();
        "pfail_program_first": scenario_pfail_program_first();
        "pfail_first_erase":   scenario_pfail_first_erase();
        "pfail_ahead_retry":   scenario_pfail_ahead_retry();
        "pfail_prepare":       scenario_pfail_prepare();
        default: handled = 1'b0;
      endcase
    endtask
