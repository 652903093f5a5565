// Mode-change scenarios

    localparam logic [15:0] REG_PAGES_READ = 16'h0038;

    int      mode_walker_drops;
    bit      keep_loading;
    realtime write_duration;

    // Predict a replay of the current recording and write its start and lead
    task replay_prepare(input longint unsigned start_time, inout int lead);
      replay_frame_t frames [$];
      logic [15:0]   masks [int];

      export_models();
      predict_replay(recorded, expected_image, start_time, recorded_pages - 1, masks, frames, mode_walker_drops);
      for (int port = 0; port < PORTS; port++)
        replay_expected[port] = {};
      foreach (frames[i])
        replay_expected[frames[i].port].push_back(frames[i]);
      check(CHECK_SCENARIO, frames.size() != 0, "no frame to replay");
      if (frames.size() != 0) begin
        longint needed = replay_lead_needed(frames);
        if (needed > longint'(lead))
          lead = int'(needed);
      end
      step($sformatf("replay from %0d: %0d frames expected, lead %0d ns", start_time, frames.size(), lead));
      reg_write(REG_REPLAY_START_LOW, start_time[31:0], 0, CHECK_REGISTER_VALUE, "REPLAY_START_LOW");
      reg_write(REG_REPLAY_START_HIGH, start_time[63:32], 0, CHECK_REGISTER_VALUE, "REPLAY_START_HIGH");
      reg_write(REG_REPLAY_LEAD, 32'(lead), 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
    endtask

    // Request the replay that replay_prepare predicted
    task replay_request(input string what);
      for (int port = 0; port < PORTS; port++)
        replay_first[port] = sent_back[port].size();
      step({"request ", what});
      reg_write(REG_MODE, 32'(MODE_REPLAY), 0, CHECK_REGISTER_MODE, what);
    endtask

    // Wait for every expected frame and for the replay to end by itself, then check the frames
    task replay_finish(input string what, input realtime timeout);
      realtime     give_up = $realtime + timeout;
      bit          reached;
      logic [31:0] value;

      forever begin
        int missing = 0;
        #5000;
        export_models();
        for (int port = 0; port < PORTS; port++)
          if (sent_back[port].size() - replay_first[port] < replay_expected[port].size())
            missing++;
        if (missing == 0 || $realtime > give_up)
          break;
      end
      #20000;

      settle_counters();
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_SENT), value);
        check(CHECK_COUNTERS, value == 32'(replay_expected[port].size()),
              $sformatf("%s: PORT_SENT(%0d) %0d, expected %0d", what, port, value, replay_expected[port].size()));
        reg_read(port_register(port, PORT_LATE), value);
        check(CHECK_COUNTERS, value == 0, $sformatf("%s: PORT_LATE(%0d) %0d, expected 0", what, port, value));
      end
      reg_read(REG_WALKER_DROPS, value);
      check(CHECK_COUNTERS, value == 32'(mode_walker_drops),
            $sformatf("%s: WALKER_DROPS %0d, expected %0d", what, value, mode_walker_drops));

      // The replay must end without a write of idle
      export_models();
      wait_mode(MODE_IDLE, 500000.0, reached);
      check(CHECK_MODE_END, reached, $sformatf("%s: MODE did not return to idle by itself", what));
      if (!reached)
        change_mode(MODE_IDLE, 2000000.0, reached);
      step({"check ", what});
      check_replay();
    endtask

    // Offload every page of the current recording
    task offload_recording(input int recording);
      bit     reached;
      int     result;
      bytes_t data;

      step("offload the recording");
      reg_write(REG_OFFLOAD_START, 32'd0, 0, CHECK_REGISTER_VALUE, "OFFLOAD_START");
      reg_write(REG_OFFLOAD_COUNT, 32'(recorded_pages), 0, CHECK_REGISTER_VALUE, "OFFLOAD_COUNT");
      change_mode(MODE_OFFLOAD, 2000000.0, reached);
      if (!reached) begin
        check(CHECK_HOST, 1'b0, "offload not run: MODE did not read offload");
        change_mode(MODE_IDLE, 2000000.0, reached);
        return;
      end
      for (int page = 0; page < recorded_pages; page++) begin
        host_page(page, result, data);
        check(CHECK_HOST, result == 0, $sformatf("offload page request %0d answered with status %0d", page, result));
        if (result == 0)
          check_offload_page(recording, page, data);
      end
      change_mode(MODE_IDLE, 2000000.0, reached);
    endtask

    // Time one register write, to place later writes against frames on the wire
    task time_register_write();
      realtime begun = $realtime;
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      write_duration = $realtime - begun;
      step($sformatf("a register write takes %0.0f ns", write_duration));
    endtask

    // Replay after a replay that ended by itself, at several delays, then offload and record
    task scenario_replay_again();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          lead = 20000;
      int          delays [3] = '{0, 25000, 300000};
      bit          reached;
      logic [31:0] value;

      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 50, max_idle: 300, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);

      replay_prepare(0, lead);
      replay_request("replay 1");
      replay_finish("replay 1", real'(lead) + 1000000.0);

      // The next request follows the read of idle after the given delay
      foreach (delays[k]) begin
        string what = $sformatf("replay %0d, %0d ns after idle", k + 2, delays[k]);
        #(delays[k]);
        replay_request(what);
        replay_finish(what, real'(lead) + 1000000.0);
      end
      reg_read(REG_PAGES_READ, value);
      check(CHECK_COUNTERS, value == 32'(recorded_pages),
            $sformatf("PAGES_READ %0d after the last replay, expected %0d", value, recorded_pages));

      // Offload after a replay, then a replay after the offload
      offload_recording(recording);
      replay_request("replay after the offload");
      replay_finish("replay after the offload", real'(lead) + 1000000.0);

      // Record at once after the replay ended
      step("record after the replay");
      change_mode(MODE_RECORD, preparation_bound(), reached);
      reg_read(REG_RECORDING, value);
      check(CHECK_REGISTER_VALUE, int'(value) == recording + 1,
            $sformatf("RECORDING %0d after the record request, expected %0d", value, recording + 1));
      recording = int'(value);
      export_models();
      first_wire_now(first_wire);
      t.frames = 4;
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      stop_recording(5000000.0);
      reg_read(REG_STATUS, value);
      check(CHECK_REGISTER_VALUE, value[5], $sformatf("STATUS 0x%02h after the stop: no closing index", value));
      check_recording(recording, 1'b1, 0, first_wire);
    endtask

    // Idle written while a long frame arrives on every port; none of them may move to the next recording
    task scenario_stop_mid_frame();
      traffic_t        t;
      int              first_wire [PORTS];
      int              recording;
      int              sent [PORTS];
      int              long_id [PORTS];
      logic [31:0]     value;
      realtime         sfd_at;
      realtime         write_at;
      realtime         answered_at;
      bit              reached;
      longint unsigned start_base;

      power_up();
      time_register_write();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 50, max_idle: 300, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      settle_counters();
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == 32'(plus_frames),
              $sformatf("PORT_FRAMES(%0d) %0d before the long frames, expected %0d", port, value, plus_frames));
      end

      // SFDs at one instant, and the write answered 1 to 9 us after them
      sfd_at = $realtime + 3000.0;
      for (int port = 0; port < PORTS; port++) begin
        request_t r = make(REQ_PHY_SEND_AT, port);
        int       ticket;
        r.id = next_frame_id++;
        long_id[port] = r.id;
        make_frame(port, r.id, MAX_FRAME_BYTES, 1'b0, r.data);
        r.values[0] = sfd_at;
        call(r, ticket);
      end
      // The write is taken between its start and its answer
      write_at = sfd_at + 1000.0;
      if (write_duration < 8000.0)
        write_at += (8000.0 - write_duration) * real'(traffic_random(1001)) / 1000.0;
      if (write_at > $realtime)
        #(write_at - $realtime);
      write_at = $realtime;
      reg_write(REG_MODE, 32'(MODE_IDLE), 0, CHECK_REGISTER_MODE, "idle during the long frames");
      answered_at = $realtime;
      step($sformatf("idle write sent %0.0f ns and answered %0.0f ns after the SFDs", write_at - sfd_at,
                     answered_at - sfd_at));
      wait_mode(MODE_IDLE, 5000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear within 5 ms of the stop");
      wait_phys_idle(1000000.0);

      // Every frame of the first recording, the long ones included, is logged and counted
      check_recording(recording, 1'b1, 0, first_wire);
      for (int port = 0; port < PORTS; port++) begin
        check(CHECK_RECORD_ORDER, stamp_of_id.exists(long_id[port]),
              $sformatf("port %0d: frame %0d, in reception at the stop, is not in recording %0d", port, long_id[port],
                        recording));
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == 32'(plus_frames + 1),
              $sformatf("PORT_FRAMES(%0d) %0d after the stop, expected %0d", port, value, plus_frames + 1));
      end

      // A second recording holds only its own frames
      reg_read_time(REG_TIME_LOW, start_base);
      start_recording(recording, first_wire);
      t.frames = 3;
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      foreach (recorded[i]) begin
        int id = frame_id_of(recorded[i].payload);
        if (recorded[i].drop)
          continue;
        check(CHECK_RECORD_STAMP, recorded[i].stamp >= start_base,
              $sformatf("recording %0d: frame %0d on port %0d stamped %0d, before the record request at %0d",
                        recording, id, recorded[i].port, recorded[i].stamp, start_base));
        for (int port = 0; port < PORTS; port++)
          check(CHECK_RECORD_ORDER, id != long_id[port],
                $sformatf("recording %0d holds frame %0d of the previous recording", recording, id));
      end
    endtask

    // Keep ports 1 to 3 at line rate while keep_loading is set
    task load_other_ports();
      traffic_t t = '{frames: 1, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      while (keep_loading) begin
        for (int port = 1; port < PORTS; port++)
          if (phy_queued[port] < 400)
            queue_traffic(port, t);
        #500;
      end
    endtask

    function int wire_count(input int port, input int first);
      return wire_frames[port].size() - first;
    endfunction

    // Idle written during the last frame of a port whose earlier frames were dropped
    task scenario_stop_drops();
      traffic_t        t;
      int              first_wire [PORTS];
      int              recording;
      int              last_id = -1;
      int              drops_before;
      int              drops_now;
      int              taken;
      bit              dropped_last = 1'b0;
      bit              full_seen = 1'b0;
      bit              drained = 1'b0;
      bit              reached;
      logic [31:0]     value;
      logic [31:0]     frames_value;
      realtime         sfd_at;
      realtime         write_at;
      realtime         give_up;
      bytes_t          frame;
      real             ppm [PORTS] = '{25.0, -50.0, 70.0, -15.0};

      phy_clocks(ppm, 0.02);
      power_up();
      time_register_write();
      start_recording(recording, first_wire);

      // Four ports at line rate until the ring is full
      step("line rate on four ports until the ring is full");
      keep_loading = 1'b1;
      fork
        load_other_ports();
      join_none
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      queue_traffic(0, t);
      give_up = $realtime + 20000000.0;
      while (!full_seen && $realtime < give_up) begin
        reg_read(REG_STATUS, value);
        full_seen = value[2];
        #2000;
      end
      check(CHECK_SCENARIO, full_seen, "STATUS.ring full never read as set");
      while (phy_queued[0] != 0)
        #1000;

      // Long frames on port 0, one at a time, until one of them is dropped
      settle_counters();
      reg_read(port_register(0, PORT_DROPS), value);
      drops_before = int'(value);
      for (int k = 0; k < 100 && !dropped_last; k++) begin
        make_frame(0, next_frame_id, 1500, 1'b0, frame);
        phy_send(0, next_frame_id, frame, 12, -1);
        last_id = next_frame_id++;
        while (phy_queued[0] != 0)
          #500;
        settle_counters();
        reg_read(port_register(0, PORT_DROPS), value);
        drops_now = int'(value);
        dropped_last = drops_now > drops_before;
        drops_before = drops_now;
      end
      check(CHECK_SCENARIO, dropped_last, "no long frame of port 0 was dropped");
      step($sformatf("port 0: frame %0d dropped, %0d drops so far", last_id, drops_now));

      // Port 0 silent until its receive FIFO is empty, the others still at line rate
      export_models();
      give_up = $realtime + 5000000.0;
      while (!drained && $realtime < give_up) begin
        settle_counters();
        reg_read(port_register(0, PORT_FRAMES), frames_value);
        reg_read(port_register(0, PORT_DROPS), value);
        taken = int'(frames_value) + int'(value);
        drained = taken == wire_count(0, first_wire[0]);
      end
      check(CHECK_SCENARIO, drained, $sformatf("port 0: %0d of %0d frames logged or dropped after 5 ms", taken,
                                               wire_count(0, first_wire[0])));
      // Three ports at line rate log about as fast as the flash programs, so the ring need not be full by now
      reg_read(REG_STATUS, value);
      step($sformatf("STATUS 0x%02h, ring %0s, when the last frame of port 0 starts", value,
                     value[2] ? "full" : "not full"));

      // One more frame on port 0, and idle written 4 us after its SFD
      sfd_at = $realtime + 3000.0;
      begin
        request_t r = make(REQ_PHY_SEND_AT, 0);
        int       ticket;
        r.id = next_frame_id++;
        last_id = r.id;
        make_frame(0, r.id, 1500, 1'b0, r.data);
        r.values[0] = sfd_at;
        call(r, ticket);
      end
      write_at = sfd_at + 4000.0 - write_duration / 2.0;
      if (write_at > $realtime)
        #(write_at - $realtime);
      write_at = $realtime;
      reg_write(REG_MODE, 32'(MODE_IDLE), 0, CHECK_REGISTER_MODE, "idle during the last frame of port 0");
      step($sformatf("idle write sent %0.0f ns and answered %0.0f ns after the SFD", write_at - sfd_at,
                     $realtime - sfd_at));
      keep_loading = 1'b0;
      wait_mode(MODE_IDLE, 30000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear within 30 ms of the stop");
      wait_phys_idle(1000000.0);
      check_drop_log(recording, first_wire, last_id);
    endtask

    // The log of a recording stopped under load: port 0 in full, the other ports up to the stop
    task check_drop_log(input int recording, input int first_wire [PORTS], input int last_id);
      bytes_t          pages [$];
      bytes_t          raw [$];
      string           message;
      int              parsed;
      int              last = -1;
      int              previous = -1;
      int              found = -1;
      int              earlier_drops = 0;
      logic [31:0]     value;
      logic [31:0]     drops_register;

      step("check the log of port 0");
      export_models();
      flash_scan(recording);
      foreach (flash_copies[g])
        if (g > last)
          last = g;
      check(CHECK_FLASH_COPY, last >= 0, $sformatf("no page of recording %0d in flash", recording));
      if (last < 0)
        return;
      for (int g = 0; g <= last; g++)
        check(CHECK_FLASH_COPY, flash_copies.exists(g), $sformatf("page %0d has no copy in flash", g));
      read_recording(last, pages, raw);
      parsed = parse_log(pages, int'(get_le(pages[last], 18, 2)), recorded, message);
      check(CHECK_RECORD_HEADER, parsed >= 0, message);
      step($sformatf("%0d pages, %0d records in recording %0d", last + 1, recorded.size(), recording));

      // Frames that started after the stop on ports 1 to 3 were never taken
      for (int port = 0; port < PORTS; port++) begin
        logged_frames[port]  = 0;
        logged_fcs[port]     = 0;
        expected_runts[port] = 0;
        expected_drops[port] = 0;
        match_port(port, recorded, first_wire[port], (port == 0) ? 0 : 2);
      end
      recorded_pages = last + 1;
      check_index(recording, last + 1);

      // The record of port 0 before its last frame is a marker with the frame's stamp and the remaining drops
      settle_counters();
      reg_read(port_register(0, PORT_DROPS), drops_register);
      foreach (recorded[i]) begin
        if (recorded[i].port != 0 || found >= 0)
          continue;
        if (!recorded[i].drop && frame_id_of(recorded[i].payload) == last_id) begin
          found = i;
        end else begin
          if (previous >= 0 && recorded[previous].drop)
            earlier_drops += int'(get_le(recorded[previous].payload, 0, 4));
          previous = i;
        end
      end
      check(CHECK_DROP_MARKER, found >= 0, $sformatf("port 0: the last frame %0d is not in the log", last_id));
      if (found >= 0) begin
        bit marker = previous >= 0 && recorded[previous].drop;
        check(CHECK_DROP_MARKER, marker, $sformatf("port 0: no drop marker before frame %0d, PORT_DROPS(0) %0d",
                                                   last_id, drops_register));
        if (marker) begin
          int count = int'(get_le(recorded[previous].payload, 0, 4));
          check(CHECK_DROP_MARKER, recorded[previous].stamp == recorded[found].stamp,
                $sformatf("port 0: marker stamp %0d, frame %0d stamp %0d", recorded[previous].stamp, last_id,
                          recorded[found].stamp));
          check(CHECK_DROP_MARKER, count == int'(drops_register) - earlier_drops,
                $sformatf("port 0: marker count %0d, PORT_DROPS(0) %0d less %0d in earlier markers", count,
                          drops_register, earlier_drops));
        end
      end

      // Counters
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == 32'(logged_frames[port]),
              $sformatf("PORT_FRAMES(%0d) %0d, expected %0d", port, value, logged_frames[port]));
        reg_read(port_register(port, PORT_DROPS), value);
        if (port == 0)
          check(CHECK_COUNTERS, value == 32'(expected_drops[port]),
                $sformatf("PORT_DROPS(0) %0d, drop markers of port 0 add up to %0d", value, expected_drops[port]));
        else
          check(CHECK_COUNTERS, value >= 32'(expected_drops[port]),
                $sformatf("PORT_DROPS(%0d) %0d, below the %0d in its drop markers", port, value,
                          expected_drops[port]));
      end
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == 32'(last + 1), $sformatf("PAGES_PROGRAMMED %0d, expected %0d", value, last + 1));
    endtask

    // Replay with the hold-off end bracketed by reads of STATUS; returns when the first frame left after it
    task timed_replay(input string what, input int lead, output realtime after_holdoff, output realtime uncertainty);
      realtime     requested_at;
      realtime     last_holding = 0;
      realtime     first_clear = 0;
      realtime     holdoff_end;
      realtime     first_start = 0;
      realtime     give_up;
      logic [31:0] value;
      bit          holding_seen = 1'b0;

      requested_at = $realtime;
      replay_request(what);
      give_up = $realtime + 1500000.0;
      while (first_clear == 0 && $realtime < give_up) begin
        realtime begun = $realtime;
        reg_read(REG_STATUS, value);
        if (value[3]) begin
          holding_seen = 1'b1;
          last_holding = begun;
        end else if (holding_seen) begin
          first_clear = $realtime;
        end
      end
      check(CHECK_SCENARIO, first_clear != 0, {what, ": STATUS.replay holding off was not seen to rise and fall"});
      holdoff_end = (last_holding + first_clear) / 2.0;
      uncertainty = (first_clear - last_holding) / 2.0;
      if (first_clear != 0)
        step($sformatf("%s: hold-off ended %0.0f ns after the request, within %0.0f ns", what,
                       holdoff_end - requested_at, uncertainty));
      replay_finish(what, real'(lead) + 1000000.0);

      for (int port = 0; port < PORTS; port++)
        if (sent_back[port].size() > replay_first[port] &&
            (first_start == 0 || sent_back[port][replay_first[port]].start_time < first_start))
          first_start = sent_back[port][replay_first[port]].start_time;
      after_holdoff = (first_start == 0 || first_clear == 0) ? -1.0 : first_start - holdoff_end;
      step($sformatf("%s: first frame %0.0f ns after the hold-off ended, lead %0d ns", what, after_holdoff, lead));
    endtask

    // Replay whose due times pass 2^64, against a replay away from the wrap
    task scenario_replay_wrap();
      traffic_t        t;
      int              first_wire [PORTS];
      int              recording;
      int              lead = 1000000;
      longint unsigned before_wrap;
      realtime         away;
      realtime         away_uncertainty;
      realtime         wrapped;
      realtime         wrapped_uncertainty;

      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 50, max_idle: 300, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      replay_prepare(0, lead);
      check(CHECK_SCENARIO, lead == 1000000, $sformatf("the recording needs a lead of %0d ns", lead));

      // Across the wrap first, because a request after a replay that ended by itself is a case of its own
      before_wrap = 64'd700000 + 64'(traffic_random(200001));
      set_time_base(64'd0 - before_wrap, "before the wrap");
      timed_replay("replay across the wrap", lead, wrapped, wrapped_uncertainty);
      timed_replay("replay away from the wrap", lead, away, away_uncertainty);
      check(CHECK_REPLAY_TIME, away >= real'(lead) - 1000.0 - away_uncertainty,
            $sformatf("first frame %0.0f ns after the hold-off ended, earlier than the lead of %0d ns", away,
                      lead));
      check(CHECK_REPLAY_TIME, wrapped >= 0.0 && away >= 0.0 &&
                               wrapped - away <= 1000.0 + away_uncertainty + wrapped_uncertainty &&
                               away - wrapped <= 1000.0 + away_uncertainty + wrapped_uncertainty,
            $sformatf("first frame %0.0f ns after the hold-off across the wrap, %0.0f ns away from it", wrapped,
                      away));
    endtask

    // Wait until every port but one has sent its queue
    task wait_other_phys_idle(input int held_port, input realtime timeout);
      realtime give_up = $realtime + timeout;
      int      queued;
      do begin
        #1000;
        queued = 0;
        for (int port = 0; port < PORTS; port++)
          if (port != held_port)
            queued += phy_queued[port];
      end while (queued != 0 && $realtime < give_up);
      check(CHECK_SCENARIO, queued == 0, "PHYs did not finish sending in time");
    endtask

    // Time from a write of idle to MODE idle with BUSY clear, when fewer than 16 pages are closed
    // The port ends a frame at most 132 us after record_enable falls. With fewer than 16 pages closed, every channel
    // holds at most one pair (684 us on the bus and tPROG) and channels 0 and 1 then write the closing index (342 us
    // and tPROG). 300 us more covers the log writer, the encoder, the manager's settle time and the MODE polling.
    function realtime jabber_stop_bound();
      return 132000.0 + 684000.0 + 342000.0 + 2.0 * 1600000.0 * flash_time_scale + 300000.0;
    endfunction

    // Every closed page programmed and named by the closing index, counters against the log
    task check_stop_log(input int recording, input int first_wire [PORTS]);
      logic [31:0] closed;
      logic [31:0] value;
      reg_read(REG_STATUS, value);
      check(CHECK_REGISTER_VALUE, value[5], $sformatf("STATUS 0x%02h after the stop: no closing index", value));
      settle_counters();
      reg_read(REG_PAGES_CLOSED, closed);
      check_recording(recording, 1'b1, 0, first_wire);
      check(CHECK_COUNTERS, 32'(recorded_pages) == closed,
            $sformatf("%0d pages of recording %0d in flash, %0d pages closed", recorded_pages, recording, closed));
      check_index(recording, int'(closed));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == closed, $sformatf("PAGES_PROGRAMMED %0d, %0d pages closed", value, closed));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == closed - 1, $sformatf("LAST_PAGE %0d, %0d pages closed", value, closed));
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == 32'(logged_frames[port]),
              $sformatf("PORT_FRAMES(%0d) %0d, %0d frames in the log", port, value, logged_frames[port]));
        reg_read(port_register(port, PORT_FCS_ERRORS), value);
        check(CHECK_COUNTERS, value == 32'(logged_fcs[port]),
              $sformatf("PORT_FCS_ERRORS(%0d) %0d, %0d frames flagged in the log", port, value, logged_fcs[port]));
      end
    endtask

    // Idle written while the PHY of one port holds RX_DV high with RXC running, then a recording on that port
    task scenario_stop_jabber();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          port = plus_int("jabber_port", 2) % PORTS;
      int          held_id;
      int          found = 0;
      int          ticket;
      logic [31:0] value;
      realtime     sfd_at = 0;
      realtime     write_at;
      realtime     answered_at;
      realtime     bound = jabber_stop_bound();
      realtime     give_up;
      logic [31:0] closed;
      bit          reached;
      request_t    r;
      real         ppm [PORTS] = '{-40.0, 60.0, 15.0, -80.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      step("traffic on every port");
      t = '{frames: plus_frames, runt_percent: 2, fcs_percent: 3, idle_percent: 50, max_idle: 300, long_frames: 0};
      for (int p = 0; p < PORTS; p++)
        queue_traffic(p, t);
      wait_phys_idle(5000000.0);

      // A frame of 2,000 bytes whose RX_DV stays high, while the other ports send a few frames at line rate
      step($sformatf("port %0d: RX_DV held high after a frame of 2,000 bytes", port));
      t = '{frames: 3, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int p = 0; p < PORTS; p++)
        if (p != port)
          queue_traffic(p, t);
      r = make(REQ_PHY_HOLD, port);
      r.id = next_frame_id++;
      held_id = r.id;
      make_frame(port, r.id, 2000, 1'b0, r.data);
      call(r, ticket);
      give_up = $realtime + 100000.0;
      while (!phy_holding[port] && $realtime < give_up)
        #500;
      check(CHECK_SCENARIO, phy_holding[port], $sformatf("port %0d: the PHY did not start holding RX_DV", port));
      wait_other_phys_idle(port, 100000.0);
      export_models();
      foreach (wire_frames[port][i])
        if (wire_frames[port][i].id == held_id)
          sfd_at = wire_frames[port][i].sfd_time;

      // Idle while the held frame is still in reception, before the MAC ends it 16,383 bytes after its delimiter
      write_at = $realtime;
      reg_write(REG_MODE, 32'(MODE_IDLE), 0, CHECK_REGISTER_MODE, "idle while RX_DV is held");
      answered_at = $realtime;
      step($sformatf("idle write sent %0.1f us and answered %0.1f us after the SFD of the held frame",
                     (write_at - sfd_at) / 1000.0, (answered_at - sfd_at) / 1000.0));
      check(CHECK_SCENARIO, answered_at - sfd_at < 131000.0,
            "the idle write was answered after the held frame could have been cut");
      wait_mode(MODE_IDLE, bound, reached);
      check(CHECK_MODE_END, reached, $sformatf("MODE did not read idle with BUSY clear within %0.0f us of the idle write",
                                               bound / 1000.0));
      if (reached)
        step($sformatf("MODE reads idle %0.1f us after the idle write, bound %0.0f us", ($realtime - answered_at) / 1000.0,
                       bound / 1000.0));
      check(CHECK_SCENARIO, phy_holding[port], $sformatf("port %0d: RX_DV no longer held at the end of the stop", port));

      // Let RX_DV fall and wait for the stop, so that the rest is checked after a stop that hung
      if (!reached) begin
        r = make(REQ_PHY_RELEASE, port);
        r.arguments[0] = 12;
        call(r, ticket);
        wait_mode(MODE_IDLE, 5000000.0, reached);
        step($sformatf("after RX_DV fell: MODE %s", reached ? "reads idle" : "still busy"));
      end

      // Closed pages, closing index and counters; the held frame is cut to 1,522 bytes with both flags
      check_stop_log(recording, first_wire);
      check(CHECK_SCENARIO, recorded_pages < 16,
            $sformatf("%0d pages recorded, the stop bound holds for fewer than 16", recorded_pages));
      foreach (recorded[i])
        if (recorded[i].port == port && !recorded[i].drop && frame_id_of(recorded[i].payload) == held_id) begin
          found++;
          check(CHECK_RECORD_CONTENT, recorded[i].length == MAX_FRAME_BYTES && recorded[i].truncated &&
                                      recorded[i].fcs_error,
                $sformatf("port %0d held frame %0d: length %0d, truncated %0d, FCS error %0d", port, held_id,
                          recorded[i].length, recorded[i].truncated, recorded[i].fcs_error));
        end
      check(CHECK_RECORD_ORDER, found == 1, $sformatf("port %0d: held frame %0d found %0d times in recording %0d",
                                                      port, held_id, found, recording));

      // RX_DV falls; a second recording logs every frame of that port
      if (phy_holding[port]) begin
        r = make(REQ_PHY_RELEASE, port);
        r.arguments[0] = 12;
        call(r, ticket);
      end
      give_up = $realtime + 100000.0;
      while ((phy_holding[port] || phy_queued[port] != 0) && $realtime < give_up)
        #500;
      check(CHECK_SCENARIO, !phy_holding[port] && phy_queued[port] == 0,
            $sformatf("port %0d: RX_DV still high after the release", port));
      step("second recording");
      start_recording(recording, first_wire);
      t = '{frames: plus_frames / 2, runt_percent: 0, fcs_percent: 3, idle_percent: 50, max_idle: 300, long_frames: 0};
      for (int p = 0; p < PORTS; p++)
        queue_traffic(p, t);
      wait_phys_idle(5000000.0);
      stop_recording(bound);
      check_stop_log(recording, first_wire);
      check(CHECK_RECORD_ORDER, logged_frames[port] == plus_frames / 2,
            $sformatf("port %0d: %0d frames in recording %0d, %0d sent", port, logged_frames[port], recording,
                      plus_frames / 2));

      // Power fail while RX_DV is held: every closed page is programmed and named by the closing index
      step("third recording, power fail while RX_DV is held");
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int p = 0; p < PORTS; p++)
        queue_traffic(p, t);
      r = make(REQ_PHY_HOLD, port);
      r.id = next_frame_id++;
      held_id = r.id;
      make_frame(port, r.id, 1800, 1'b0, r.data);
      call(r, ticket);
      give_up = $realtime + 1000000.0;
      while (!phy_holding[port] && $realtime < give_up)
        #500;
      check(CHECK_SCENARIO, phy_holding[port], $sformatf("port %0d: the PHY did not start holding RX_DV", port));
      wait_other_phys_idle(port, 1000000.0);
      call(make(REQ_POWER_FAIL), ticket);
      for (int k = 0; k < 500; k++) begin
        export_models();
        if (power_protected)
          break;
        #50000;
      end
      check(CHECK_POWER_FAIL, power_within_hold_up,
            $sformatf("WP# %s after the power-fail warning",
                      power_protected ? $sformatf("asserted %0.3f ms", power_hold_up / 1.0e6) : "never asserted"));
      wait_mode(MODE_IDLE, 1000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear after the flush");
      reg_read(REG_STATUS, value);
      check(CHECK_POWER_FAIL, value[4] && value[5], $sformatf("STATUS 0x%02h after the flush", value));
      settle_counters();
      reg_read(REG_PAGES_CLOSED, closed);
      check_run_recording(recording, first_wire, 1'b1);
      check(CHECK_POWER_FAIL, 32'(recorded_pages) == closed,
            $sformatf("%0d pages in the run of programmed pages, %0d pages closed", recorded_pages, closed));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == closed, $sformatf("PAGES_PROGRAMMED %0d, %0d pages closed", value, closed));
      found = 0;
      foreach (recorded[i])
        if (recorded[i].port == port && !recorded[i].drop && frame_id_of(recorded[i].payload) == held_id)
          found++;
      check(CHECK_RECORD_ORDER, found == 1, $sformatf("port %0d: held frame %0d found %0d times in the flushed run",
                                                      port, held_id, found));
      r = make(REQ_PHY_RELEASE, port);
      r.arguments[0] = 12;
      call(r, ticket);
      call(make(REQ_POWER_RESTORE), ticket);
    endtask

    task run_mode_scenario(input string name, output bit handled);
      handled = 1'b1;
      case (name)
        "replay_again":   scenario_replay_again();
        "stop_mid_frame": scenario_stop_mid_frame();
        "stop_drops":     scenario_stop_drops();
        "replay_wrap":    scenario_replay_wrap();
        "stop_jabber":    scenario_stop_jabber();
        default: handled = 1'b0;
      endcase
    endtask
