// Scenarios of the top-level testbench

package recorder_tb_env_pkg;

  import recorder_pkg::*;
  import recorder_tb_pkg::*;
  import recorder_tb_io::*;

  import "DPI-C" function void tb_exit(input int passed, input int failed);

  // Register map
  localparam logic [15:0] REG_ID                = 16'h0000;
  localparam logic [15:0] REG_VERSION           = 16'h0004;
  localparam logic [15:0] REG_MODE              = 16'h0008;
  localparam logic [15:0] REG_STATUS            = 16'h000C;
  localparam logic [15:0] REG_TIME_LOW          = 16'h0010;
  localparam logic [15:0] REG_TIME_HIGH         = 16'h0014;
  localparam logic [15:0] REG_PPS_TIME_LOW      = 16'h0018;
  localparam logic [15:0] REG_REPLAY_START_LOW  = 16'h0020;
  localparam logic [15:0] REG_REPLAY_START_HIGH = 16'h0024;
  localparam logic [15:0] REG_REPLAY_LEAD       = 16'h0028;
  localparam logic [15:0] REG_RECORDING         = 16'h002C;
  localparam logic [15:0] REG_PAGES_CLOSED      = 16'h0030;
  localparam logic [15:0] REG_PAGES_PROGRAMMED  = 16'h0034;
  localparam logic [15:0] REG_RING_PAGES_USED   = 16'h003C;
  localparam logic [15:0] REG_ERRORS            = 16'h0040;
  localparam logic [15:0] REG_LAST_PAGE         = 16'h0044;
  localparam logic [15:0] REG_PORT_BASE         = 16'h0100;
  localparam logic [15:0] REG_CHANNEL_BASE      = 16'h0200;
  localparam logic [15:0] REG_WALKER_DROPS      = 16'h0300;
  localparam logic [15:0] REG_OFFLOAD_START     = 16'h0304;
  localparam logic [15:0] REG_OFFLOAD_COUNT     = 16'h0308;

  localparam int PORT_FRAMES = 0, PORT_FCS_ERRORS = 1, PORT_RUNTS = 2, PORT_DROPS = 3, PORT_SENT = 4,
                 PORT_LATE = 5, PORT_LINK = 6;
  localparam int CHANNEL_UNCORR = 4, CHANNEL_RESETS = 6;

  typedef struct {
    int frames;
    int runt_percent;
    int fcs_percent;
    int idle_percent;
    int max_idle;
    int long_frames;
  } traffic_t;

  class recorder_tb_env;


    string       scenario_name;
    int          blocks_per_lun;
    int          pages_per_block;
    int          ring_pages;
    int          plus_seed;
    int          plus_frames;
    int          plus_sets;
    int          timeout_us;
    int unsigned traffic_state;
    int          next_frame_id = 1;

    // Reference state of the current recording
    record_t         recorded [$];
    log_image        expected_image;
    int              recorded_pages;
    int              logged_frames [PORTS];
    int              logged_fcs [PORTS];
    int              expected_runts [PORTS];
    int              expected_drops [PORTS];
    longint unsigned stamp_of_id [int];
    int              stamp_set_ids [$];
    bit              partial_tail;
    int              ring_closed;
    real             flash_time_scale;
    real             erase_time_scale;
    replay_frame_t   replay_expected [PORTS][$];
    int              replay_first [PORTS];

    function new(input int blocks, input int pages, input int ring, input real time_scale);
      real scale;
      blocks_per_lun   = blocks;
      pages_per_block  = pages;
      ring_pages       = ring;
      flash_time_scale = time_scale;
      if ($value$plusargs("onfi_time_scale=%f", scale))
        flash_time_scale = scale;
      erase_time_scale = flash_time_scale;
      if ($value$plusargs("onfi_erase_time_scale=%f", scale))
        erase_time_scale = scale;
    endfunction

    // Longest preparation of a recording: LUN 0 of channels 0 and 1 erases the index pair, its reserve and its spare
    // one after the other, and a fourth erase follows one failed erase or one erase cut short by a reset
    function realtime preparation_bound();
      return 4.0 * 6.0e6 * erase_time_scale + 200000.0;
    endfunction

    // Progress
    function void step(input string what);
      $display("%t == %s: %s (%0d passed, %0d failed so far)", $realtime, scenario_name, what, total_passed(),
               total_failed());
      $fflush();
    endfunction

    function int plus_int(input string name, input int default_value);
      int value;
      if ($value$plusargs({name, "=%d"}, value))
        return value;
      return default_value;
    endfunction

    function int unsigned traffic_random(input int unsigned range);
      traffic_state = traffic_state * 1664525 + 1013904223;
      return (traffic_state >> 8) % range;
    endfunction

    // Registers through the host
    bit last_read_ok;

    task reg_read(input logic [15:0] address, output logic [31:0] value, input bit may_be_lost = 1'b0);
      request_t r = make(REQ_HOST_READ);
      int       ticket;
      r.arguments[0] = int'(address);
      call(r, ticket);
      value = word[ticket];
      last_read_ok = status[ticket] == 0;
      if (!may_be_lost)
        check(CHECK_HOST, last_read_ok, $sformatf("read of 0x%04h not answered", address));
      status.delete(ticket);
      word.delete(ticket);
    endtask

    task reg_write(input logic [15:0] address, input logic [31:0] value, input int expected, input check_t which,
                   input string what);
      request_t r = make(REQ_HOST_WRITE);
      int       ticket;
      r.arguments[0] = int'(address);
      r.arguments[1] = int'(value);
      call(r, ticket);
      check(which, status[ticket] == expected, $sformatf("%s: write of 0x%08h to 0x%04h returned %0d, expected %0d",
                                                         what, value, address, status[ticket], expected));
      status.delete(ticket);
    endtask

    task reg_read_time(input logic [15:0] low_address, output longint unsigned value);
      logic [31:0] low;
      logic [31:0] high;
      reg_read(low_address, low);
      reg_read(low_address + 16'h4, high);
      value = {high, low};
    endtask

    function logic [15:0] port_register(input int port, input int which);
      return REG_PORT_BASE + 16'(32 * port + 4 * which);
    endfunction

    function logic [15:0] channel_register(input int channel, input int which);
      return REG_CHANNEL_BASE + 16'(32 * channel + 4 * which);
    endfunction

    // Wait before reading event counters, because a read need not show events of its last 512 sys_clk cycles
    task settle_counters();
      #5000;
    endtask

    // Mode changes, waiting for BUSY to clear
    task wait_mode(input int mode, input realtime timeout, output bit reached);
      logic [31:0] value;
      logic [31:0] status_value;
      realtime     give_up = $realtime + timeout;
      reached = 1'b0;
      while ($realtime < give_up) begin
        reg_read(REG_MODE, value);
        if (!last_read_ok) begin
          #2000;
          continue;
        end
        reg_read(REG_STATUS, status_value);
        if (last_read_ok && value[1:0] == 2'(mode) && !status_value[0]) begin
          reached = 1'b1;
          return;
        end
        #2000;
      end
    endtask

    task change_mode(input int mode, input realtime timeout, output bit reached);
      reg_write(REG_MODE, 32'(mode), 0, CHECK_REGISTER_MODE, $sformatf("mode %0d", mode));
      wait_mode(mode, timeout, reached);
      check(CHECK_MODE_END, reached, $sformatf("MODE did not read %0d with BUSY clear within %0.0f us", mode,
                                               timeout / 1000.0));
    endtask

    // Power-up: PLLs, registers answered, idle reached, every port's clock accepted
    // The power-on sequence initializes the SDRAMs before the manager enters idle. Only the CI scenario checks it,
    // and every scenario then waits for the SDRAM controllers so that a finding there does not hide the others.
    task power_up(input bit check_sdram_first = 1'b0);
      bit          reached;
      logic [31:0] value;
      step("power-up");
      while (!plls_locked)
        #100;
      wait_mode(0, 3000000.0, reached);
      check(CHECK_MODE_END, reached, "the recorder did not reach idle after power-up");
      if (check_sdram_first)
        check(CHECK_MODE_END, sdram_ready, "MODE reads idle with BUSY clear before the SDRAM controllers are ready");
      while (!sdram_ready)
        #1000;
      for (int port = 0; port < PORTS; port++) begin
        realtime give_up = $realtime + 200000.0;
        value = '0;
        while ($realtime < give_up) begin
          reg_read(port_register(port, PORT_LINK), value);
          if (value[1:0] == 2'b01)
            break;
          #2000;
        end
        check(CHECK_REGISTER_VALUE, value[1:0] == 2'b01,
              $sformatf("PORT_LINK(%0d) reads %0b after power-up, expected clock present and not held", port,
                        value[1:0]));
      end
    endtask

    // PHYs
    task phy_send(input int port, input int id, input bytes_t data, input int gap, input int error_byte);
      request_t r = make(REQ_PHY_SEND, port);
      int       ticket;
      r.id = id;
      r.data = data;
      r.arguments[0] = gap;
      r.arguments[1] = error_byte;
      call(r, ticket);
    endtask

    task phy_clocks(input real ppm [PORTS], input real drift);
      for (int port = 0; port < PORTS; port++) begin
        request_t r = make(REQ_PHY_CLOCK, port);
        int       ticket;
        r.values[0] = ppm[port];
        r.values[1] = (port % 2 == 0) ? drift : -drift;
        r.values[2] = 0.05;
        call(r, ticket);
      end
    endtask

    task phy_period(input int port, input real period);
      request_t r = make(REQ_PHY_PERIOD, port);
      int       ticket;
      r.values[0] = period;
      call(r, ticket);
    endtask

    // Stop the receive clock for 2 us and start it again with another period
    task phy_clock_gap(input int port, input real period);
      request_t r = make(REQ_PHY_STOP_MID_FRAME, port);
      int       ticket;
      r.arguments[0] = 1;
      r.arguments[1] = 0;
      call(r, ticket);
      #2000;
      phy_period(port, period);
      call(make(REQ_PHY_START, port), ticket);
    endtask

    task wait_phys_idle(input realtime timeout);
      realtime give_up = $realtime + timeout;
      int      queued;
      do begin
        #1000;
        queued = 0;
        for (int port = 0; port < PORTS; port++)
          queued += phy_queued[port];
      end while (queued != 0 && $realtime < give_up);
      #2000;
      check(CHECK_SCENARIO, queued == 0, "PHYs did not finish sending in time");
    endtask

    task export_models();
      int ticket;
      for (int port = 0; port < PORTS; port++)
        call(make(REQ_PHY_EXPORT, port), ticket);
      for (int channel = 0; channel < CHANNELS; channel++)
        call(make(REQ_FLASH_EXPORT, channel), ticket);
      call(make(REQ_EXPORT), ticket);
    endtask

    // Traffic: short frames mostly, some long ones, a few runts and FCS errors
    function int pick_length();
      int unsigned draw = traffic_random(100);
      if (draw < 55)
        return 64 + traffic_random(65);
      if (draw < 80)
        return 129 + traffic_random(472);
      return 601 + traffic_random(918);
    endfunction

    task queue_traffic(input int port, input traffic_t t);
      for (int i = 0; i < t.frames; i++) begin
        bytes_t frame;
        int     length = pick_length();
        int     gap = 12;
        bit     bad = traffic_random(100) < t.fcs_percent;
        if (traffic_random(100) < t.runt_percent)
          length = 20 + traffic_random(44);
        if (i < t.long_frames)
          length = 1523 + traffic_random(40);
        if (traffic_random(100) < t.idle_percent)
          gap = 12 + traffic_random(t.max_idle);
        make_frame(port, next_frame_id, length, bad, frame);
        phy_send(port, next_frame_id, frame, gap, -1);
        next_frame_id++;
      end
    endtask

    // Sets of four frames whose SFDs reach the pins at one instant
    task stamp_sets(input int sets);
      for (int s = 0; s < sets; s++) begin
        realtime at = $realtime + 1500.0 + traffic_random(400);
        for (int port = 0; port < PORTS; port++) begin
          request_t r = make(REQ_PHY_SEND_AT, port);
          int       ticket;
          r.id = next_frame_id++;
          make_frame(port, r.id, 64 + traffic_random(100), 1'b0, r.data);
          r.values[0] = at;
          stamp_set_ids.push_back(r.id);
          call(r, ticket);
        end
        #(at - $realtime + 2000.0);
      end
    endtask

    task check_stamp_sets();
      int worst = 0;
      for (int s = 0; s + PORTS <= stamp_set_ids.size(); s += PORTS) begin
        longint unsigned low = '1;
        longint unsigned high = 0;
        bit              complete = 1'b1;
        for (int k = 0; k < PORTS; k++) begin
          int id = stamp_set_ids[s + k];
          if (!stamp_of_id.exists(id)) begin
            complete = 1'b0;
            continue;
          end
          if (stamp_of_id[id] < low)
            low = stamp_of_id[id];
          if (stamp_of_id[id] > high)
            high = stamp_of_id[id];
        end
        check(CHECK_STAMP_SKEW, complete, $sformatf("set %0d: a frame of the set is not in the log", s / PORTS));
        if (complete) begin
          check(CHECK_STAMP_SKEW, high - low <= 16,
                $sformatf("set %0d: stamps %0d to %0d, spread %0d ns", s / PORTS, low, high, high - low));
          if (int'(high - low) > worst)
            worst = int'(high - low);
        end
      end
      step($sformatf("%0d sets of simultaneous SFDs, largest stamp spread %0d ns", stamp_set_ids.size() / PORTS,
                     worst));
    endtask

    function void first_wire_now(output int first [PORTS]);
      for (int port = 0; port < PORTS; port++)
        first[port] = wire_frames[port].size();
    endfunction

    function string hex_text(input bytes_t data, input int first, input int count);
      string text = "";
      for (int i = first; i < first + count && i < data.size(); i++)
        text = {text, $sformatf("%02h", data[i]), (i % 4 == 3) ? " " : ""};
      return text;
    endfunction

    function int frame_id_of(input bytes_t data);
      return (data.size() >= 20) ? int'(get_le(data, 16, 4)) : -1;
    endfunction

    // Match the records of one port against the frames its PHY sent, in order
    // tail: 0 every frame must be logged, 1 missing frames at the end count as drops, 2 they were not taken
    function void match_port(input int port, input record_t records[$], input int first_wire, input int tail);
      wire_frame_t     frames [$];
      int              next = 0;
      int              pending_drops = 0;
      longint unsigned marker_stamp = 0;
      bit              marker_open = 1'b0;

      foreach (wire_frames[port][i]) begin
        if (i < first_wire || wire_frames[port][i].cut)
          continue;
        if (wire_frames[port][i].data.size() < MIN_FRAME_BYTES) begin
          expected_runts[port]++;
          continue;
        end
        frames.push_back(wire_frames[port][i]);
      end

      foreach (records[i]) begin
        record_t r = records[i];
        if (r.port != port)
          continue;
        if (r.drop) begin
          check(CHECK_DROP_MARKER, !marker_open, $sformatf("port %0d: two drop markers in a row", port));
          pending_drops = int'(get_le(r.payload, 0, 4));
          marker_stamp  = r.stamp;
          marker_open   = 1'b1;
          check(CHECK_DROP_MARKER, pending_drops > 0, $sformatf("port %0d: drop marker with a count of 0", port));
          continue;
        end
        if (marker_open) begin
          check(CHECK_DROP_MARKER, marker_stamp == r.stamp,
                $sformatf("port %0d: drop marker stamp %0d differs from the next frame's stamp %0d", port,
                          marker_stamp, r.stamp));
          expected_drops[port] += pending_drops;
          next += pending_drops;
          marker_open = 1'b0;
        end
        if (next >= frames.size()) begin
          check(CHECK_RECORD_ORDER, 1'b0, $sformatf("port %0d: record at page %0d offset %0d has no frame left",
                                                    port, r.page, r.offset));
          continue;
        end
        begin
          wire_frame_t f = frames[next];
          record_t     want;
          int          id = frame_id_of(r.payload);
          if (id != f.id) begin
            int found = -1;
            for (int k = next; k < frames.size(); k++)
              if (frames[k].id == id) begin
                found = k;
                break;
              end
            check(CHECK_RECORD_ORDER, 1'b0,
                  $sformatf("port %0d: record at page %0d offset %0d holds frame %0d, expected frame %0d (%0d skipped)",
                            port, r.page, r.offset, id, f.id, found < 0 ? -1 : found - next));
            if (found < 0)
              continue;
            next = found;
            f = frames[next];
          end else begin
            check(CHECK_RECORD_ORDER, 1'b1, "");
          end
          next++;
          want = frame_record(f, r.stamp);
          check(CHECK_RECORD_CONTENT, r.length == want.length && r.payload == want.payload,
                $sformatf("port %0d frame %0d: length %0d, expected %0d, or content differs", port, f.id, r.length,
                          want.length));
          check(CHECK_RECORD_CONTENT, r.fcs_error == want.fcs_error && r.truncated == want.truncated,
                $sformatf("port %0d frame %0d: flags FCS %0d truncated %0d, expected %0d %0d", port, f.id,
                          r.fcs_error, r.truncated, want.fcs_error, want.truncated));
          check(CHECK_RECORD_STAMP, longint'(r.stamp) - f.sfd_time_base <= 8 &&
                                    f.sfd_time_base - longint'(r.stamp) <= 8,
                $sformatf("port %0d frame %0d: stamp %0d, time base at the SFD edge %0d", port, f.id, r.stamp,
                          f.sfd_time_base));
          stamp_of_id[f.id] = r.stamp;
          logged_frames[port]++;
          if (want.fcs_error)
            logged_fcs[port]++;
        end
      end

      check(CHECK_DROP_MARKER, !marker_open, $sformatf("port %0d: drop marker at the end of the log", port));
      if (next < frames.size()) begin
        if (tail == 1)
          expected_drops[port] += frames.size() - next;
        else if (tail == 0)
          check(CHECK_RECORD_ORDER, 1'b0, $sformatf("port %0d: %0d frames from frame %0d on are missing from the log",
                                                    port, frames.size() - next, frames[next].id));
      end
    endfunction

    // Flash backdoor
    // Every programmed flash page whose header names the recording, by global page number
    task flash_scan(input int recording);
      int ticket;
      scan_results = {};
      flash_copies.delete();
      index_copies = {};
      for (int channel = 0; channel < CHANNELS; channel++) begin
        request_t r = make(REQ_FLASH_SCAN, channel);
        r.arguments[0] = LUNS * blocks_per_lun * pages_per_block;
        r.arguments[1] = PAGE_HEADER_BYTES;
        call(r, ticket);
      end
      foreach (scan_results[k]) begin
        page_header_fields_t fields = parse_page_header(scan_results[k].head);
        if ($test$plusargs("scan_trace"))
          step($sformatf("scan: %s magic %08h page %0d recording %0d flags %0h used %0d crc %s",
                         location_text(scan_results[k].where), fields.magic, fields.number, fields.recording,
                         fields.flags, fields.used_bytes,
                         crc32(scan_results[k].head, 0, 60) == fields.crc ? "good" : "bad"));
        if (fields.magic != int'(PAGE_MAGIC) || crc32(scan_results[k].head, 0, 60) != fields.crc)
          continue;
        if (fields.flags[PAGE_FLAG_INDEX])
          index_copies.push_back(scan_results[k].where);
        else if (fields.recording == recording)
          flash_copies[fields.number].push_back(scan_results[k].where);
      end
    endtask

    task flash_read(input flash_location_t where, output bytes_t data);
      request_t r = make(REQ_FLASH_READ, where.channel);
      int       ticket;
      r.arguments[0] = FLASH_PAGE_USED;
      r.arguments[1] = where.lun;
      r.arguments[2] = where.block;
      r.arguments[3] = where.page;
      call(r, ticket);
      data = flash_page;
    endtask

    function string location_text(input flash_location_t where);
      return $sformatf("channel %0d LUN %0d block %0d page %0d", where.channel, where.lun, where.block, where.page);
    endfunction

    // Read the pages of a recording from flash with their parity; missing pages stay empty
    task read_recording(input int last, output bytes_t pages [$], output bytes_t raw [$]);
      pages = {};
      raw = {};
      for (int g = 0; g <= last; g++) begin
        bytes_t stored;
        bytes_t data;
        if (!flash_copies.exists(g)) begin
          for (int i = 0; i < PAGE_BYTES; i++)
            data.push_back(8'h00);
          pages.push_back(data);
          raw.push_back(data);
          continue;
        end
        flash_read(flash_copies[g][0], stored);
        for (int s = 0; s < SECTORS_PER_PAGE; s++)
          check(CHECK_FLASH_PARITY, codeword_consistent(stored, s),
                $sformatf("page %0d at %s: codeword %0d parity differs from the code", g,
                          location_text(flash_copies[g][0]), s));
        flash_data(stored, data);
        pages.push_back(data);
        raw.push_back(stored);
      end
    endtask

    // Data areas of pages still in the ring after a recording
    task read_ring(input int first, input int last, output bytes_t pages [$]);
      pages = {};
      for (int g = first; g <= last; g++) begin
        request_t r = make(REQ_RING_PAGE);
        int       ticket;
        r.arguments[0] = g % ring_pages;
        r.arguments[1] = PAGE_BYTES;
        call(r, ticket);
        pages.push_back(ring_page);
      end
    endtask

    // The closing index: one page of its own on channels 0 and 1, naming the run of programmed pages
    task check_index(input int recording, input int run);
      int     copies [2] = '{0, 0};
      int     whole = 0;
      bytes_t want;
      bytes_t want_flash;
      foreach (recorded[i])
        if (recorded[i].end_page < run)
          whole++;
      index_page(recording, run, whole, want);
      encode_flash_page(want, want_flash);
      foreach (index_copies[k]) begin
        bytes_t              raw;
        page_header_fields_t h;
        int                  mismatch = -1;
        flash_read(index_copies[k], raw);
        h = parse_page_header(raw);
        if (h.recording != recording)
          continue;
        check(CHECK_FLASH_PLACEMENT, index_copies[k].channel < 2 && index_copies[k].lun == 0 &&
                                     index_copies[k].block < 2,
              $sformatf("index page at %s", location_text(index_copies[k])));
        if (index_copies[k].channel < 2)
          copies[index_copies[k].channel]++;
        for (int i = 0; i < FLASH_PAGE_USED; i++)
          if (raw[i] != want_flash[i]) begin
            mismatch = i;
            break;
          end
        check(CHECK_FLASH_COPY, mismatch < 0,
              $sformatf("closing index at %s byte %0d: 0x%02h, expected 0x%02h (pages %0d/%0d, records %0d/%0d, flags 0x%04h)",
                        location_text(index_copies[k]), mismatch, mismatch < 0 ? 0 : raw[mismatch],
                        mismatch < 0 ? 0 : want_flash[mismatch], h.number, run, h.min_stamp, whole, h.flags));
      end
      check(CHECK_FLASH_COPY, copies[0] >= 1 && copies[1] >= 1,
            $sformatf("closing index of recording %0d: %0d copies on channel 0, %0d on channel 1", recording,
                      copies[0], copies[1]));
    endtask

    // Read a recording back from flash, check every page and record, and keep the records for replay
    task check_recording(input int recording, input bit placement_rules, input int tail, input int first_wire [PORTS]);
      bytes_t      pages [$];
      bytes_t      raw [$];
      int          last = -1;
      string       message;
      int          parsed;
      logic [31:0] value;

      step("check the recording in flash");
      export_models();
      flash_scan(recording);
      foreach (flash_copies[g])
        if (g > last)
          last = g;
      check(CHECK_FLASH_COPY, last >= 0, $sformatf("no page of recording %0d in flash", recording));
      recorded = {};
      recorded_pages = last + 1;
      partial_tail = 1'b0;
      reg_read(REG_PAGES_CLOSED, value);
      ring_closed = int'(value);
      if (last < 0) begin
        check_ring_alone(first_wire, tail);
        return;
      end
      for (int g = 0; g <= last; g++)
        check(CHECK_FLASH_COPY, flash_copies.exists(g), $sformatf("page %0d has no copy in flash", g));
      read_recording(last, pages, raw);

      // Records against the frames on the wire
      parsed = parse_log(pages, int'(get_le(pages[last], 18, 2)), recorded, message);
      check(CHECK_RECORD_HEADER, parsed >= 0, message);
      check(CHECK_SCENARIO, recorded.size() != 0, "no record in the recording");
      step($sformatf("%0d pages, %0d records in recording %0d", last + 1, recorded.size(), recording));
      for (int port = 0; port < PORTS; port++) begin
        logged_frames[port]  = 0;
        logged_fcs[port]     = 0;
        expected_runts[port] = 0;
        expected_drops[port] = 0;
        match_port(port, recorded, first_wire[port], tail);
      end

      // Pages rebuilt from the records, against flash
      expected_image = new();
      foreach (recorded[i])
        expected_image.append(recorded[i]);
      expected_image.close();
      check(CHECK_PAGE_HEADER, expected_image.page_count() == last + 1,
            $sformatf("the records fill %0d pages, flash holds %0d", expected_image.page_count(), last + 1));
      for (int g = 0; g <= last && g < expected_image.page_count(); g++) begin
        bytes_t              want;
        int                  flags = 0;
        int                  mismatch = -1;
        page_header_fields_t got = parse_page_header(pages[g]);
        if (g == last)
          flags = (1 << PAGE_FLAG_LAST) | (1 << PAGE_FLAG_CLOSED_EARLY);
        expected_image.expected_page(g, recording, flags, want);

        // Show that the page check fails on a reference changed by one byte
        if (g == 0 && $test$plusargs("corrupt_reference"))
          want[PAGE_HEADER_BYTES + 36] ^= 8'h01;
        for (int i = 0; i < PAGE_HEADER_BYTES; i++)
          if (pages[g][i] != want[i]) begin
            mismatch = i;
            break;
          end
        check(CHECK_PAGE_HEADER, mismatch < 0,
              $sformatf("page %0d header byte %0d: 0x%02h, expected 0x%02h (first %0d/%0d used %0d/%0d count %0d/%0d flags %0d/%0d)",
                        g, mismatch, mismatch < 0 ? 0 : pages[g][mismatch], mismatch < 0 ? 0 : want[mismatch],
                        got.first_record, expected_image.first_record[g], got.used_bytes,
                        expected_image.used_bytes[g], got.record_count, expected_image.record_count[g], got.flags,
                        flags));
        mismatch = -1;
        for (int i = PAGE_HEADER_BYTES; i < expected_image.used_bytes[g]; i++)
          if (pages[g][i] != want[i]) begin
            mismatch = i;
            break;
          end
        check(CHECK_PAGE_DATA, mismatch < 0, $sformatf("page %0d byte %0d: 0x%02h, expected 0x%02h", g, mismatch,
                                                      mismatch < 0 ? 0 : pages[g][mismatch],
                                                      mismatch < 0 ? 0 : want[mismatch]));
        if (g == last) begin
          mismatch = -1;
          for (int i = expected_image.used_bytes[g]; i < PAGE_BYTES; i++)
            if (pages[g][i] != 0) begin
              mismatch = i;
              break;
            end
          check(CHECK_PAGE_DATA, mismatch < 0, $sformatf("last page %0d: byte %0d after the used bytes is not zero", g,
                                                        mismatch));
        end
      end

      // The slots still in the ring, header included
      if (ring_closed > 0) begin
        bytes_t ring [$];
        int     first = (ring_closed > ring_pages) ? ring_closed - ring_pages : 0;
        read_ring(first, ring_closed - 1, ring);
        for (int g = first; g < ring_closed && g < expected_image.page_count(); g++) begin
          bytes_t want;
          int     mismatch = -1;
          int     flags = (g == last) ? (1 << PAGE_FLAG_LAST) | (1 << PAGE_FLAG_CLOSED_EARLY) : 0;
          expected_image.expected_page(g, recording, flags, want);
          for (int i = 0; i < PAGE_BYTES; i++)
            if (ring[g - first][i] != want[i]) begin
              mismatch = i;
              break;
            end
          check(CHECK_RING_DATA, mismatch < 0, $sformatf("ring slot of page %0d byte %0d: 0x%02h, expected 0x%02h", g,
                                                        mismatch, mismatch < 0 ? 0 : ring[g - first][mismatch],
                                                        mismatch < 0 ? 0 : want[mismatch]));
        end
      end

      // Every further copy holds the same page, and every copy sits where the flash layout puts it
      for (int g = 0; g <= last; g++) begin
        if (!flash_copies.exists(g))
          continue;
        foreach (flash_copies[g][k]) begin
          flash_location_t where = flash_copies[g][k];
          if (k > 0) begin
            bytes_t other;
            flash_read(where, other);
            check(CHECK_FLASH_COPY, other == raw[g],
                  $sformatf("second copy of page %0d at %s differs from the first", g, location_text(where)));
          end
          check(CHECK_FLASH_PLACEMENT, where.channel == g % CHANNELS,
                $sformatf("page %0d on channel %0d", g, where.channel));
          check(CHECK_FLASH_PLACEMENT, !(where.lun == 0 && where.block < 2 && where.channel < 2),
                $sformatf("page %0d in the index blocks at %s", g, location_text(where)));
          if (placement_rules) begin
            bit paired = ((g / CHANNELS) % 2 == 1) || flash_copies.exists(g + CHANNELS);
            check(CHECK_FLASH_PLACEMENT, where.lun == (g / 16) % LUNS,
                  $sformatf("page %0d on LUN %0d, expected LUN %0d", g, where.lun, (g / 16) % LUNS));
            if (paired)
              check(CHECK_FLASH_PLACEMENT, where.block % 2 == (g / CHANNELS) % 2,
                    $sformatf("page %0d of a pair on plane %0d", g, where.block % 2));
            if (paired && (g / CHANNELS) % 2 == 0 && flash_copies.exists(g + CHANNELS)) begin
              flash_location_t partner = flash_copies[g + CHANNELS][0];
              check(CHECK_FLASH_PLACEMENT, partner.lun == where.lun && partner.block == where.block + 1 &&
                                           partner.page == where.page,
                    $sformatf("pages %0d and %0d at %s and %s, not one two-plane pair", g, g + CHANNELS,
                              location_text(where), location_text(partner)));
            end
          end
        end
      end
      check_index(recording, last + 1);

      // Counters of the recording
      settle_counters();
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == 32'(logged_frames[port]),
              $sformatf("PORT_FRAMES(%0d) %0d, expected %0d", port, value, logged_frames[port]));
        reg_read(port_register(port, PORT_FCS_ERRORS), value);
        check(CHECK_COUNTERS, value == 32'(logged_fcs[port]),
              $sformatf("PORT_FCS_ERRORS(%0d) %0d, expected %0d", port, value, logged_fcs[port]));
        reg_read(port_register(port, PORT_RUNTS), value);
        check(CHECK_COUNTERS, value == 32'(expected_runts[port]),
              $sformatf("PORT_RUNTS(%0d) %0d, expected %0d", port, value, expected_runts[port]));
        reg_read(port_register(port, PORT_DROPS), value);
        check(CHECK_COUNTERS, value == 32'(expected_drops[port]),
              $sformatf("PORT_DROPS(%0d) %0d, expected %0d", port, value, expected_drops[port]));
      end
      reg_read(REG_PAGES_CLOSED, value);
      check(CHECK_COUNTERS, value == 32'(last + 1), $sformatf("PAGES_CLOSED %0d, expected %0d", value, last + 1));
      reg_read(REG_PAGES_PROGRAMMED, value);
      check(CHECK_COUNTERS, value == 32'(last + 1), $sformatf("PAGES_PROGRAMMED %0d, expected %0d", value, last + 1));
      reg_read(REG_RING_PAGES_USED, value);
      check(CHECK_COUNTERS, value == 0, $sformatf("RING_PAGES_USED %0d after the recording closed", value));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == 32'(last), $sformatf("LAST_PAGE %0d, expected %0d", value, last));
    endtask

    // With no page in flash, check the record path on the log that the ring still holds
    task check_ring_alone(input int first_wire [PORTS], input int tail);
      bytes_t ring [$];
      string  message;
      int     parsed;
      if (ring_closed == 0 || ring_closed > ring_pages) begin
        check(CHECK_RING_DATA, 1'b0, $sformatf("%0d pages closed, the ring of %0d pages cannot be checked instead",
                                               ring_closed, ring_pages));
        return;
      end
      step($sformatf("check the %0d closed pages in the ring instead", ring_closed));
      read_ring(0, ring_closed - 1, ring);
      parsed = parse_log(ring, -1, recorded, message);
      check(CHECK_RECORD_HEADER, parsed >= 0, message);
      if (parsed < 0)
        for (int i = 0; i < 256; i += 32)
          step($sformatf("ring page 0 bytes %0d..%0d: %s", i, i + 31, hex_text(ring[0], i, 32)));
      check(CHECK_SCENARIO, recorded.size() != 0, "no record in the ring");
      for (int port = 0; port < PORTS; port++) begin
        logged_frames[port]  = 0;
        logged_fcs[port]     = 0;
        expected_runts[port] = 0;
        expected_drops[port] = 0;
        match_port(port, recorded, first_wire[port], tail);
      end
      expected_image = new();
      foreach (recorded[i])
        expected_image.append(recorded[i]);
      expected_image.close();
      check(CHECK_RING_DATA, expected_image.page_count() == ring_closed,
            $sformatf("the records fill %0d pages, %0d pages closed", expected_image.page_count(), ring_closed));
      for (int g = 0; g < ring_closed && g < expected_image.page_count(); g++) begin
        bytes_t want;
        int     mismatch = -1;
        expected_image.expected_page(g, 0, 0, want);
        for (int i = PAGE_HEADER_BYTES; i < PAGE_BYTES; i++)
          if (ring[g][i] != want[i]) begin
            mismatch = i;
            break;
          end
        check(CHECK_RING_DATA, mismatch < 0, $sformatf("ring slot of page %0d byte %0d: 0x%02h, expected 0x%02h", g,
                                                      mismatch, mismatch < 0 ? 0 : ring[g][mismatch],
                                                      mismatch < 0 ? 0 : want[mismatch]));
      end
    endtask

    // Replay and its check
    task run_replay(input longint unsigned start_time, input logic [15:0] masks [int], input int lead,
                    input realtime timeout, input int last_page = -1);
      replay_frame_t frames [$];
      int            walker_drops;
      bit            reached;
      realtime       give_up;
      logic [31:0]   value;
      logic [31:0]   frames_before [PORTS];

      export_models();
      predict_replay(recorded, expected_image, start_time, last_page < 0 ? recorded_pages - 1 : last_page, masks,
                     frames, walker_drops);
      walker_drops += int'(partial_tail);
      for (int port = 0; port < PORTS; port++) begin
        replay_expected[port] = {};
        replay_first[port] = sent_back[port].size();
      end
      foreach (frames[i])
        replay_expected[frames[i].port].push_back(frames[i]);
      check(CHECK_SCENARIO, frames.size() != 0, "no frame to replay");

      // Lengthen the lead so that page reads at 250 MB/s keep ahead of the recorded log
      // A reduced build holds off for a few page reads instead of 48 MB, so the lead must cover what the hold-off would.
      // Four decoders at 1,474 ecc_clk cycles per codeword deliver 250 MB/s, which is all that replay is sized for.
      if (frames.size() != 0) begin
        longint needed = replay_lead_needed(frames);
        if (needed > longint'(lead))
          lead = int'(needed);
      end
      step($sformatf("replay from %0d: %0d frames expected, %0d walker drops, lead %0d ns", start_time, frames.size(),
                     walker_drops, lead));

      // Replay start clears only PORT_SENT and PORT_LATE, and nothing is logged outside record mode
      settle_counters();
      for (int port = 0; port < PORTS; port++)
        reg_read(port_register(port, PORT_FRAMES), frames_before[port]);

      reg_write(REG_REPLAY_START_LOW, start_time[31:0], 0, CHECK_REGISTER_VALUE, "REPLAY_START_LOW");
      reg_write(REG_REPLAY_START_HIGH, start_time[63:32], 0, CHECK_REGISTER_VALUE, "REPLAY_START_HIGH");
      reg_write(REG_REPLAY_LEAD, 32'(lead), 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      reg_write(REG_MODE, 32'(MODE_REPLAY), 0, CHECK_REGISTER_MODE, "replay");

      // Wait for every expected frame, then a little longer for any extra one
      give_up = $realtime + timeout;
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

      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_SENT), value);
        check(CHECK_COUNTERS, value == 32'(replay_expected[port].size()),
              $sformatf("PORT_SENT(%0d) %0d, expected %0d", port, value, replay_expected[port].size()));
        reg_read(port_register(port, PORT_LATE), value);
        check(CHECK_COUNTERS, value == 0, $sformatf("PORT_LATE(%0d) %0d, expected 0", port, value));
        reg_read(port_register(port, PORT_FRAMES), value);
        check(CHECK_COUNTERS, value == frames_before[port],
              $sformatf("PORT_FRAMES(%0d) %0d after the replay, %0d before it", port, value, frames_before[port]));
      end
      reg_read(REG_WALKER_DROPS, value);
      check(CHECK_COUNTERS, value == 32'(walker_drops), $sformatf("WALKER_DROPS %0d, expected %0d", value,
                                                                  walker_drops));
      change_mode(MODE_IDLE, 2000000.0, reached);
      export_models();
      check_replay();
    endtask

    // Lead that page reads at 250 MB/s need, from the first record that reads each page
    // Page p is taken to be present one flash read and (p + 1) page times of 65,536 ns after replay starts.
    function longint replay_lead_needed(input replay_frame_t frames [$]);
      longint unsigned first_stamp = frames[0].stamp;
      longint unsigned needed [int];
      longint          offsets [$];
      longint          first_read;
      longint          worst = 0;
      longint          tightest = -1;
      int              worst_page = 0;
      foreach (frames[i])
        if (frames[i].stamp < first_stamp)
          first_stamp = frames[i].stamp;
      foreach (recorded[i])
        if (!recorded[i].drop && recorded[i].stamp >= first_stamp)
          for (int p = recorded[i].page; p <= recorded[i].end_page; p++)
            if (!needed.exists(p) || recorded[i].stamp < needed[p])
              needed[p] = recorded[i].stamp;
      foreach (needed[p]) begin
        longint offset = longint'(needed[p] - first_stamp);
        if (longint'(p + 1) * 65536 - offset > worst) begin
          worst = longint'(p + 1) * 65536 - offset;
          worst_page = p;
        end
        offsets.push_back(offset);
      end

      // tR, 17,056 bytes at 20 ns and two codewords of 1,474 cycles at 90 MHz
      first_read = longint'(90000.0 * flash_time_scale) + 341120 + 32756;
      for (int i = ring_pages - 1; i < offsets.size(); i++)
        if (tightest < 0 || offsets[i] - offsets[i - ring_pages + 1] < tightest)
          tightest = offsets[i] - offsets[i - ring_pages + 1];
      step($sformatf("lead: %0d pages over %0d ns of stamps need %0d ns at 250 MB/s (page %0d) and %0d ns of flash read",
                     needed.size(), offsets.size() == 0 ? 0 : offsets[offsets.size() - 1], worst, worst_page,
                     first_read));

      // A page is read only after the page a ring earlier is consumed, which is no later than its records are due
      if (tightest >= 0) begin
        string relation = "less than";
        if (tightest >= first_read)
          relation = "at least";
        step($sformatf("lead: the tightest %0d pages in a row span %0d ns of stamps, %s one flash read", ring_pages,
                       tightest, relation));
      end
      return first_read + worst + 20000;
    endfunction

    function void check_replay();
      realtime first_start = 0;
      longint  first_stamp = 0;
      bit      have_first = 1'b0;
      real     worst = 0.0;

      step("check the replayed frames");
      for (int port = 0; port < PORTS; port++) begin
        int got = sent_back[port].size() - replay_first[port];
        check(CHECK_REPLAY_ORDER, got == replay_expected[port].size(),
              $sformatf("port %0d sent %0d frames in replay, expected %0d", port, got, replay_expected[port].size()));
        for (int i = 0; i < got && i < replay_expected[port].size(); i++) begin
          sent_back_t    back = sent_back[port][replay_first[port] + i];
          replay_frame_t want = replay_expected[port][i];
          bit            same;
          if (want.damaged) begin
            same = back.data.size() == want.data.size();
            for (int b = 0; same && b < want.data.size(); b++)
              if ((b < want.damaged_first || b > want.damaged_last) && back.data[b] != want.data[b])
                same = 1'b0;
          end else begin
            same = back.data == want.data;
          end
          check(CHECK_REPLAY_CONTENT, same,
                $sformatf("port %0d replay frame %0d: %0d bytes (frame %0d), expected %0d bytes (frame %0d)", port,
                          i, back.data.size(), frame_id_of(back.data), want.data.size(), frame_id_of(want.data)));
          check(CHECK_REPLAY_GAP, back.preamble_ok, $sformatf("port %0d replay frame %0d: preamble", port, i));
          if (!have_first || back.start_time < first_start) begin
            have_first  = 1'b1;
            first_start = back.start_time;
            first_stamp = longint'(want.stamp);
          end
        end
      end

      // Start times against the recorded spacing
      for (int port = 0; port < PORTS; port++) begin
        int got = sent_back[port].size() - replay_first[port];
        for (int i = 0; i < got && i < replay_expected[port].size(); i++) begin
          real error = (sent_back[port][replay_first[port] + i].start_time - first_start) -
                       real'(longint'(replay_expected[port][i].stamp) - first_stamp);
          if (error < 0)
            error = -error;
          if (error > worst)
            worst = error;
          check(CHECK_REPLAY_TIME, error <= 1000.0,
                $sformatf("port %0d replay frame %0d starts %0.1f ns off its recorded spacing", port, i, error));
        end
        check(CHECK_REPLAY_GAP, tx_gap_errors[port] == 0 && tx_preamble_errors[port] == 0,
              $sformatf("port %0d: %0d gaps below 8 bytes, %0d bad preambles", port, tx_gap_errors[port],
                        tx_preamble_errors[port]));
      end
      step($sformatf("largest start time error %0.1f ns", worst));
    endfunction

    task domain_reset(input string domain, input realtime width);
      request_t r = make(REQ_DOMAIN_RESET);
      int       ticket;
      step($sformatf("reset of %s for %0.1f ns", domain, width));
      r.text = domain;
      r.values[0] = width;
      call(r, ticket);
    endtask

    task set_time_base(input longint unsigned value, input string what);
      longint unsigned read_back;
      reg_write(REG_TIME_LOW, value[31:0], 0, CHECK_REGISTER_TIME, {what, " TIME_LOW"});
      reg_write(REG_TIME_HIGH, value[63:32], 0, CHECK_REGISTER_TIME, {what, " TIME_HIGH in idle"});
      reg_read_time(REG_TIME_LOW, read_back);
      check(CHECK_REGISTER_TIME, read_back >= value && read_back < value + 64'd100000,
            $sformatf("%s: time base reads %0d after a set to %0d", what, read_back, value));
    endtask

    // A time-base set outside idle is refused and changes nothing
    task time_set_refused(input string mode_name);
      longint unsigned time_before;
      longint unsigned time_after;
      reg_read_time(REG_TIME_LOW, time_before);
      reg_write(REG_TIME_LOW, 32'h0000_0000, 0, CHECK_REGISTER_TIME, {"TIME_LOW in ", mode_name});
      reg_write(REG_TIME_HIGH, 32'h0000_0000, 1, CHECK_REGISTER_TIME, {"TIME_HIGH refused in ", mode_name});
      reg_read_time(REG_TIME_LOW, time_after);
      check(CHECK_REGISTER_TIME, time_after > time_before && time_after < time_before + 64'd1000000,
            $sformatf("time base %0d after a refused set in %s, %0d before", time_after, mode_name, time_before));
    endtask

    task idle_registers();
      logic [31:0]     value;
      longint unsigned pps_read;
      request_t        r = make(REQ_PPS);
      int              ticket;

      step("registers in idle");
      reg_read(REG_ID, value);
      check(CHECK_REGISTER_ID, value == 32'h5244_5353, $sformatf("ID reads 0x%08h", value));
      reg_read(REG_VERSION, value);
      check(CHECK_REGISTER_ID, value[15:0] == 16'd1, $sformatf("VERSION reads 0x%08h", value));
      reg_read(16'h0050, value);
      check(CHECK_REGISTER_RESERVED, value == 0, $sformatf("reserved 0x0050 reads 0x%08h", value));
      reg_write(16'h0050, 32'h1234_5678, 1, CHECK_REGISTER_RESERVED, "reserved 0x0050");
      reg_write(REG_ID, 32'h0, 1, CHECK_REGISTER_RESERVED, "read-only ID");
      reg_read(REG_MODE, value);
      check(CHECK_REGISTER_MODE, value[1:0] == MODE_IDLE, $sformatf("MODE reads %0d after power-up", value[1:0]));
      reg_read(REG_STATUS, value);
      check(CHECK_REGISTER_VALUE, value[1] && !value[0], $sformatf("STATUS reads 0x%08h in idle", value));
      reg_read(REG_REPLAY_LEAD, value);
      check(CHECK_REGISTER_VALUE, value == 32'd1000000, $sformatf("REPLAY_LEAD resets to %0d", value));
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      reg_read(REG_REPLAY_LEAD, value);
      check(CHECK_REGISTER_VALUE, value == 32'd20000, $sformatf("REPLAY_LEAD reads %0d after a write", value));

      // Time base set in idle, near 1,000 s, then a PPS edge
      set_time_base(64'd1_000_000_000_000, "idle");
      r.values[0] = 3000.0 + traffic_random(40);
      call(r, ticket);
      #400;
      reg_read_time(REG_PPS_TIME_LOW, pps_read);
      check(CHECK_PPS, pps_read == count_result[ticket] || pps_read == count_result[ticket] + 8,
            $sformatf("PPS_TIME %0d, time base at the PPS edge %0d", pps_read, count_result[ticket]));
    endtask

    // Start a recording and note where its frames begin on the wire
    task start_recording(output int recording, output int first_wire [PORTS]);
      bit          reached;
      logic [31:0] value;
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      change_mode(MODE_RECORD, preparation_bound(), reached);
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      export_models();
      first_wire_now(first_wire);
      #2000;
    endtask

    // Pages closed while recording, against the log bytes of the frames sent so far
    // The records of the last frames may still be on their way to the ring, so one page of slack is allowed, and a
    // page end can take up to 11 bytes of padding.
    task check_pages_closed(input int first_wire [PORTS]);
      logic [31:0] value;
      longint      log_bytes = 0;
      int          whole;
      export_models();
      for (int port = 0; port < PORTS; port++)
        foreach (wire_frames[port][i])
          if (i >= first_wire[port] && !wire_frames[port][i].cut && wire_frames[port][i].data.size() >= MIN_FRAME_BYTES)
            log_bytes += RECORD_HEADER_BYTES +
                         ((((wire_frames[port][i].data.size() > MAX_FRAME_BYTES) ? MAX_FRAME_BYTES :
                            wire_frames[port][i].data.size()) + 3) / 4) * 4;
      whole = int'(log_bytes / PAGE_DATA_BYTES);
      reg_read(REG_PAGES_CLOSED, value);
      check(CHECK_SCENARIO, whole >= 2, $sformatf("the traffic fills only %0d pages, too few to see pages close", whole));
      check(CHECK_COUNTERS, int'(value) >= whole - 1 &&
                            int'(value) <= int'((log_bytes + (RECORD_HEADER_BYTES - 1) * (whole + 1)) / PAGE_DATA_BYTES),
            $sformatf("PAGES_CLOSED %0d while recording, %0d bytes of records fill %0d pages", value, log_bytes, whole));
    endtask

    task stop_recording(input realtime timeout);
      bit reached;
      step("stop the recording");
      change_mode(MODE_IDLE, timeout, reached);
    endtask

    // Record and replay, the CI scenario
    task scenario_rec_replay();
      traffic_t    t;
      logic [31:0] value;
      bit          reached;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      int          recording;
      real         ppm [PORTS] = '{-90.0, -25.0, 40.0, 95.0};

      phy_clocks(ppm, 0.05);
      power_up(1'b1);
      idle_registers();

      step("record");
      start_recording(recording, first_wire);
      reg_write(REG_MODE, 32'(MODE_REPLAY), 1, CHECK_REGISTER_MODE, "replay requested while recording");
      reg_write(REG_MODE, 32'(MODE_OFFLOAD), 1, CHECK_REGISTER_MODE, "offload requested while recording");
      time_set_refused("record");

      // Random frames with gaps, then simultaneous SFDs, then line rate
      t = '{frames: plus_frames, runt_percent: 4, fcs_percent: 5, idle_percent: 50, max_idle: 400, long_frames: 0};
      for (int port = 0; port < PORTS; port++) begin
        t.long_frames = (port == 2) ? 1 : 0;
        queue_traffic(port, t);
      end
      begin
        bytes_t frame;
        make_frame(3, next_frame_id, 300, 1'b0, frame);
        phy_send(3, next_frame_id, frame, 12, 40);
        next_frame_id++;
      end
      wait_phys_idle(5000000.0);
      step("simultaneous SFDs");
      stamp_sets(plus_sets);
      step("line rate");
      t = '{frames: plus_frames / 2, runt_percent: 2, fcs_percent: 3, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(5000000.0);
      check_pages_closed(first_wire);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      for (int port = 0; port < PORTS; port++)
        check(CHECK_DROP_MARKER, expected_drops[port] == 0,
              $sformatf("port %0d dropped %0d frames with the ring far from full", port, expected_drops[port]));
      check_stamp_sets();

      // Replay with the time base near 5,000 s
      set_time_base(64'd5_000_000_000_000, "idle before replay");
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // Stamps of simultaneous SFDs on four clocks at fixed offsets
    task scenario_stamp_skew();
      int  first_wire [PORTS];
      int  recording;
      real ppm [PORTS] = '{-100.0, -30.0, 40.0, 100.0};

      phy_clocks(ppm, 0.0);
      power_up();
      start_recording(recording, first_wire);
      step($sformatf("%0d sets of simultaneous SFDs", plus_sets));
      stamp_sets(plus_sets);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      for (int port = 0; port < PORTS; port++)
        check(CHECK_DROP_MARKER, expected_drops[port] == 0,
              $sformatf("port %0d dropped %0d frames with the ring far from full", port, expected_drops[port]));
      check_stamp_sets();
    endtask

    // Ring full with a small ring and slow flash: drop markers, then replay without the dropped frames
    task scenario_backpressure();
      traffic_t    t;
      bit          full_seen = 1'b0;
      int          first_wire [PORTS];
      int          recording;
      logic [15:0] masks [int];
      logic [31:0] status_value;
      real         ppm [PORTS] = '{30.0, -60.0, 80.0, -10.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      step("line rate on four ports until the ring is full");
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 2, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      while (phy_queued[0] != 0) begin
        reg_read(REG_STATUS, status_value);
        if (status_value[2])
          full_seen = 1'b1;
        #5000;
      end
      wait_phys_idle(20000000.0);
      check(CHECK_DROP_MARKER, full_seen, "STATUS.ring full never read as set");
      stop_recording(40000000.0);
      check_recording(recording, 1'b1, 1, first_wire);
      for (int port = 0; port < PORTS; port++)
        check(CHECK_DROP_MARKER, expected_drops[port] > 0, $sformatf("port %0d dropped no frame", port));
      run_replay(0, masks, 20000, 40000000.0);
    endtask

    // Receive clock stopped mid-frame on one port, with the others at line rate
    task clock_loss_on_port(input int port);
      request_t r;
      int       ticket;
      realtime  last_edge;
      realtime  held_at;
      longint   rises_at_restart;
      bytes_t   frame;

      step($sformatf("port %0d: receive clock stopped mid-frame", port));
      make_frame(port, next_frame_id, 1518, 1'b0, frame);
      phy_send(port, next_frame_id, frame, 12, -1);
      next_frame_id++;
      r = make(REQ_PHY_STOP_MID_FRAME, port);
      r.arguments[0] = 900;
      r.arguments[1] = 100;
      call(r, ticket);
      last_edge = time_result[ticket];
      while (!port_in_reset[port])
        #1;
      held_at = $realtime;
      check(CHECK_CLOCK_LOSS, held_at - last_edge >= 900.0 && held_at - last_edge <= 1100.0,
            $sformatf("port %0d held %0.1f ns after its last RXC edge, expected 0.9 to 1.1 us", port,
                      held_at - last_edge));
      #(last_edge + 2000.0 - $realtime);

      // Restart, count the edges to the release, and send a frame in the first cycle after it
      call(make(REQ_PHY_START, port), ticket);
      rises_at_restart = count_result[ticket];
      while (port_in_reset[port])
        #1;
      check(CHECK_CLOCK_LOSS, phy_rises[port] - rises_at_restart >= 1000 && phy_rises[port] - rises_at_restart <= 1012,
            $sformatf("port %0d released after %0d RXC cycles of the returned clock, expected 1,000 to 1,010", port,
                      phy_rises[port] - rises_at_restart));
      r = make(REQ_PHY_SEND_AFTER_RELEASE, port);
      r.id = next_frame_id++;
      make_frame(port, r.id, 200, 1'b0, r.data);
      r.arguments[0] = 12;
      r.arguments[1] = -1;
      call(r, ticket);
      step($sformatf("port %0d: frame %0d started in the first RXC cycle after the release", port, r.id));
    endtask

    task scenario_rxc_loss();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      logic [15:0] masks [int];
      int          loss_port = plus_int("loss_port", 1);
      int          port = loss_port % PORTS;
      real         ppm [PORTS] = '{20.0, -70.0, 55.0, -95.0};

      phy_clocks(ppm, 0.02);
      power_up();

      // A PHY that links again at 100 Mb/s: the clock stops, then returns at 25 MHz and keeps the port held
      step($sformatf("port %0d: receive clock stopped, then back at 25 MHz", port));
      phy_clock_gap(port, 40.0);
      #30000;
      check(CHECK_CLOCK_LOSS, port_in_reset[port] && link_up[port],
            $sformatf("port %0d with a 25 MHz clock: held %0d, link %0d", port, port_in_reset[port], link_up[port]));
      reg_read(port_register(port, PORT_LINK), value);
      check(CHECK_CLOCK_LOSS, value[1:0] == 2'b11, $sformatf("PORT_LINK reads %0b with a 25 MHz clock", value[1:0]));
      phy_clock_gap(port, 8.0);
      #12000;
      check(CHECK_CLOCK_LOSS, !port_in_reset[port], "port still held 12 us after its clock returned at 125 MHz");

      // Every port at line rate around the loss
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int p = 0; p < PORTS; p++)
        if (loss_port == PORTS || p != loss_port)
          queue_traffic(p, t);
      if (loss_port == PORTS) begin
        for (int p = 0; p < PORTS; p++)
          clock_loss_on_port(p);
      end else begin
        t.frames = 3;
        queue_traffic(loss_port, t);
        clock_loss_on_port(loss_port);
        t.frames = 5;
        queue_traffic(loss_port, t);
      end
      wait_phys_idle(5000000.0);
      stop_recording(5000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    function bit program_issued(input int from);
      for (int i = from; i < command_log.size(); i++)
        if (command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR})
          return 1'b1;
      return 1'b0;
    endfunction

    function bit read_issued(input int from);
      for (int i = from; i < command_log.size(); i++)
        if (command_log[i].op == OP_READ)
          return 1'b1;
      return 1'b0;
    endfunction

    function bit program_done(input int from);
      for (int i = from; i < done_log.size(); i++)
        if (done_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} && !done_log[i].failed)
          return 1'b1;
      return 1'b0;
    endfunction

    // Reset of ecc_clk or onfi_clk alone, in mid-record and in mid-replay
    task scenario_domain_reset(input string domain);
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      int          resets_before [CHANNELS];
      int          notices_before [CHANNELS];
      logic [31:0] value;
      logic [15:0] masks [int];
      realtime     width = (domain == "ecc") ? 8 * 11.111 : 8 * 10.0;
      real         ppm [PORTS] = '{-45.0, 15.0, 70.0, -85.0};

      phy_clocks(ppm, 0.03);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 2, fcs_percent: 3, idle_percent: 40, max_idle: 200, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // Reset while the first program streams through its encoder
      while (!program_issued(0))
        #500;
      #(20000.0 + traffic_random(5000));
      export_models();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        resets_before[channel]  = flash_resets[channel];
        notices_before[channel] = channel_resets_seen[channel];
      end
      domain_reset(domain, width);
      wait_phys_idle(10000000.0);
      stop_recording(20000000.0);
      settle_counters();
      export_models();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        check(CHECK_SCENARIO, channel_resets_seen[channel] - notices_before[channel] == 1,
              $sformatf("channel %0d raised channel_reset %0d times", channel,
                        channel_resets_seen[channel] - notices_before[channel]));
        check(CHECK_SCENARIO, flash_resets[channel] > resets_before[channel],
              $sformatf("channel %0d sent no RESET (FFh) after the %s reset", channel, domain));
        reg_read(channel_register(channel, CHANNEL_RESETS), value);
        check(CHECK_COUNTERS, value == 1, $sformatf("CHANNEL_RESETS(%0d) reads %0d", channel, value));
      end
      reg_read(REG_ERRORS, value);
      check(CHECK_REGISTER_VALUE, value[4], $sformatf("ERRORS reads 0x%02h without the channel reset bit", value));
      check_recording(recording, 1'b0, 0, first_wire);

      // Again with reads outstanding in replay
      fork
        run_replay(0, masks, 20000, 20000000.0);
        begin
          int commands_before = command_log.size();
          while (!read_issued(commands_before))
            #500;
          #(15000.0 + traffic_random(5000));
          domain_reset(domain, width);
        end
      join
    endtask

    function int masks_count(input logic [15:0] masks [int]);
      int n = 0;
      foreach (masks[g])
        n += $countones(masks[g]);
      return n;
    endfunction

    // Uncorrectable sectors under a header, inside a payload, in sector 0 and in the last sector
    task scenario_uncorrectable();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      logic [15:0] masks [int];
      int          target_page [4] = '{1, 3, 4, 2};
      int          target_sector [4] = '{-1, -1, 0, SECTORS_PER_PAGE - 1};
      int          sum = 0;
      real         ppm [PORTS] = '{10.0, -40.0, 65.0, -20.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 30, max_idle: 100, long_frames: 0};
      for (int port = 1; port < PORTS; port++)
        queue_traffic(port, t);
      for (int k = 0; k < plus_frames / 2; k++) begin
        bytes_t frame;
        make_frame(0, next_frame_id, 1400 + traffic_random(118), 1'b0, frame);
        phy_send(0, next_frame_id, frame, 12 + traffic_random(600), -1);
        next_frame_id++;
      end
      wait_phys_idle(10000000.0);
      stop_recording(20000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      check(CHECK_SCENARIO, recorded_pages >= 6, $sformatf("only %0d pages recorded, 6 needed", recorded_pages));
      if (recorded_pages < 6)
        return;

      // A sector that holds a whole record header, and one that holds only frame bytes
      foreach (recorded[i]) begin
        int header_sector = recorded[i].offset / SECTOR_BYTES;
        if (recorded[i].page == target_page[0] && target_sector[0] < 0 && header_sector >= 1 &&
            (recorded[i].offset + RECORD_HEADER_BYTES - 1) / SECTOR_BYTES == header_sector)
          target_sector[0] = header_sector;
      end
      for (int candidate = 0; candidate < (recorded_pages - 1) * SECTORS_PER_PAGE && target_sector[1] < 0;
           candidate++) begin
        bit header_inside = 1'b0;
        bit covered = 1'b0;
        int page = candidate / SECTORS_PER_PAGE;
        int s = candidate % SECTORS_PER_PAGE;
        if (s == 0 || page == target_page[0] || page == target_page[2] || page == target_page[3])
          continue;
        foreach (recorded[i]) begin
          record_t r = recorded[i];
          if (r.page == page && r.offset / SECTOR_BYTES == s)
            header_inside = 1'b1;
          if ((r.page < page || (r.page == page && r.offset + RECORD_HEADER_BYTES <= s * SECTOR_BYTES)) &&
              (r.end_page > page || (r.end_page == page && r.end_offset >= (s + 1) * SECTOR_BYTES)))
            covered = 1'b1;
        end
        if (covered && !header_inside) begin
          target_page[1] = page;
          target_sector[1] = s;
        end
      end
      check(CHECK_SCENARIO, target_sector[0] >= 0 && target_sector[1] >= 0,
            "no sector found for the header case or the payload case");
      for (int k = 0; k < 4; k++) begin
        request_t        r;
        int              ticket;
        flash_location_t where;
        if (target_sector[k] < 0 || !flash_copies.exists(target_page[k]))
          continue;
        where = flash_copies[target_page[k]][0];
        r = make(REQ_FLASH_INJECT, where.channel);
        r.arguments[0] = where.channel;
        r.arguments[1] = where.lun;
        r.arguments[2] = where.block;
        r.arguments[3] = where.page;
        r.arguments[4] = target_sector[k];
        r.arguments[5] = 40;
        call(r, ticket);
        if (!masks.exists(target_page[k]))
          masks[target_page[k]] = '0;
        masks[target_page[k]][target_sector[k]] = 1'b1;
        step($sformatf("40 bit errors in page %0d sector %0d at %s", target_page[k], target_sector[k],
                       location_text(where)));
      end
      run_replay(0, masks, 20000, 20000000.0);
      settle_counters();
      for (int channel = 0; channel < CHANNELS; channel++) begin
        reg_read(channel_register(channel, CHANNEL_UNCORR), value);
        sum += int'(value);
      end
      check(CHECK_COUNTERS, sum == masks_count(masks), $sformatf("CHANNEL_UNCORR adds up to %0d, expected %0d", sum,
                                                                   masks_count(masks)));
      reg_read(REG_ERRORS, value);
      check(CHECK_REGISTER_VALUE, value[1] && value[3], $sformatf("ERRORS reads 0x%02h, expected bits 1 and 3", value));
    endtask

    // Replay started in mid-recording, with long frames logged after shorter, later-stamped ones
    task scenario_replay_mid();
      traffic_t        t;
      int              first_wire [PORTS];
      int              recording;
      logic [15:0]     masks [int];
      longint unsigned start_time;
      int              chosen = -1;
      real             ppm [PORTS] = '{-15.0, 45.0, -75.0, 90.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      // Long frames on port 0 and short ones on the others, about 150 MB/s in all
      for (int k = 0; k < plus_frames; k++) begin
        bytes_t frame;
        make_frame(0, next_frame_id, 1518, 1'b0, frame);
        phy_send(0, next_frame_id, frame, 12 + traffic_random(1500), -1);
        next_frame_id++;
      end
      t = '{frames: plus_frames * 3, runt_percent: 0, fcs_percent: 0, idle_percent: 100, max_idle: 900, long_frames: 0};
      for (int port = 1; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(10000000.0);
      stop_recording(20000000.0);
      check_recording(recording, 1'b1, 0, first_wire);

      // A long record in the middle that follows a later-stamped record of an earlier page
      foreach (recorded[i]) begin
        if (chosen >= 0 || recorded[i].length < 1000 || recorded[i].page < recorded_pages / 3)
          continue;
        for (int j = i - 1; j >= 0 && j > i - 40; j--)
          if (recorded[j].page < recorded[i].page && recorded[j].stamp > recorded[i].stamp)
            chosen = i;
      end
      check(CHECK_SCENARIO, chosen >= 0, "no long record follows a later-stamped record of an earlier page");
      if (chosen < 0)
        return;
      start_time = recorded[chosen].stamp + 8;
      step($sformatf("replay start just after the stamp of the long record at page %0d offset %0d",
                     recorded[chosen].page, recorded[chosen].offset));
      run_replay(start_time, masks, 20000, 20000000.0);

      // The first frame sent is the first whose stamp reaches the start time
      begin
        longint unsigned lowest = '1;
        int              lowest_port = -1;
        realtime         earliest = 1.0e18;
        int              earliest_port = -1;
        foreach (recorded[i])
          if (!recorded[i].drop && recorded[i].stamp >= start_time && recorded[i].stamp < lowest) begin
            lowest = recorded[i].stamp;
            lowest_port = recorded[i].port;
          end
        for (int port = 0; port < PORTS; port++)
          if (sent_back[port].size() > replay_first[port] && sent_back[port][replay_first[port]].start_time < earliest)
          begin
            earliest = sent_back[port][replay_first[port]].start_time;
            earliest_port = port;
          end
        check(CHECK_REPLAY_ORDER, earliest_port == lowest_port,
              $sformatf("first frame sent on port %0d, the lowest stamp at or after the start is on port %0d",
                        earliest_port, lowest_port));
      end
    endtask

    // Bridge host: a loss is expected while CLKOUT stops or the bridge is reset; returns the bytes left over
    task host_expect_loss(input bit loss_expected, output int stray, input bit purge = 1'b0);
      request_t r = make(REQ_HOST_EXPECT_LOSS);
      int       ticket;
      r.arguments[0] = loss_expected;
      r.arguments[1] = purge;
      call(r, ticket);
      stray = host_stray_bytes;
    endtask

    task host_clock_gap(input real start, input real width, input int after_bytes = 0);
      request_t r = make(REQ_HOST_CLOCK_GAP);
      int       ticket;
      r.values[0] = start;
      r.values[1] = width;
      r.arguments[0] = after_bytes;
      call(r, ticket);
    endtask

    task host_page(input int page, output int result, output bytes_t data);
      request_t r = make(REQ_HOST_PAGE);
      int       ticket;
      r.arguments[0] = page;
      call(r, ticket);
      result = status[ticket];
      data = ring_page;
      status.delete(ticket);
    endtask

    // One offloaded page against the page of the recording
    task check_offload_page(input int recording, input int page, input bytes_t data);
      bytes_t want;
      int     mismatch = -1;
      int     flags = (page == recorded_pages - 1) ? (1 << PAGE_FLAG_LAST) | (1 << PAGE_FLAG_CLOSED_EARLY) : 0;
      expected_image.expected_page(page, recording, flags, want);
      for (int i = 0; i < PAGE_BYTES; i++)
        if (i >= data.size() || data[i] != want[i]) begin
          mismatch = i;
          break;
        end
      check(CHECK_HOST, mismatch < 0, $sformatf("offloaded page %0d byte %0d: 0x%02h, expected 0x%02h", page,
                                                mismatch, (mismatch < 0 || mismatch >= data.size()) ? 0 : data[mismatch],
                                                mismatch < 0 ? 0 : want[mismatch]));
    endtask

    // CLKOUT stopped during a register access and during an offload, and the bridge reset with CLKOUT running
    task scenario_usb_reset();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      logic [15:0] masks [int];
      request_t    r;
      int          ticket;
      int          stray;
      int          result;
      bytes_t      data;
      bit          reached;
      real         ppm [PORTS] = '{50.0, -20.0, -80.0, 30.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 2, fcs_percent: 3, idle_percent: 60, max_idle: 300, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // The bridge reset with CLKOUT running, a read request waiting in the host FIFO when it ends
      step("reset of usb_clk for 300 ns with a read request waiting");
      r = make(REQ_USB_RESET);
      r.values[0] = 300.0;
      r.arguments[0] = int'(REG_VERSION);
      call(r, ticket);
      check(CHECK_HOST, status[ticket] == 0 && word[ticket][15:0] == 16'd1,
            $sformatf("read offered across the usb_clk reset: status %0d, VERSION 0x%08h", status[ticket],
                      word[ticket]));

      // Recording and replay are not affected
      wait_phys_idle(10000000.0);
      stop_recording(20000000.0);
      check_recording(recording, 1'b1, 0, first_wire);
      run_replay(0, masks, 20000, 20000000.0);
      if (recorded_pages < 2) begin
        check(CHECK_SCENARIO, 1'b0, $sformatf("only %0d pages recorded, 2 needed for the offload", recorded_pages));
        return;
      end

      // Offload of page 0, then CLKOUT stopped during a register read and inside page 1
      // These steps come last, because the bridge's PLL model does not lose lock when CLKOUT stops.
      reg_write(REG_OFFLOAD_START, 32'd0, 0, CHECK_REGISTER_VALUE, "OFFLOAD_START");
      reg_write(REG_OFFLOAD_COUNT, 32'd2, 0, CHECK_REGISTER_VALUE, "OFFLOAD_COUNT");
      change_mode(MODE_OFFLOAD, 2000000.0, reached);

      // Offload start clears the counts of the replay before it
      settle_counters();
      for (int port = 0; port < PORTS; port++) begin
        reg_read(port_register(port, PORT_SENT), value);
        check(CHECK_COUNTERS, value == 0, $sformatf("PORT_SENT(%0d) %0d after offload started", port, value));
        reg_read(port_register(port, PORT_LATE), value);
        check(CHECK_COUNTERS, value == 0, $sformatf("PORT_LATE(%0d) %0d after offload started", port, value));
      end
      step("offload page 0");
      host_page(0, result, data);
      check(CHECK_HOST, result == 0, $sformatf("page request 0 answered with status %0d", result));
      if (result == 0)
        check_offload_page(recording, 0, data);

      step("CLKOUT stopped for 2 us during a register read");
      host_expect_loss(1'b1, stray);
      host_clock_gap(120.0, 2000.0);
      reg_read(REG_ID, value, 1'b1);
      if (!last_read_ok) begin
        #30000;
        host_expect_loss(1'b0, stray, 1'b1);
        step($sformatf("the read was lost, %0d bytes arrived late; purge the host buffers and repeat it", stray));
        reg_read(REG_ID, value);
      end
      check(CHECK_HOST, value == 32'h5244_5353, $sformatf("ID reads 0x%08h around a CLKOUT stop", value));
      #30000;
      host_expect_loss(1'b0, stray);
      check(CHECK_HOST, stray == 0, $sformatf("%0d bytes arrived after the read around the CLKOUT stop", stray));

      step("offload page 1 with CLKOUT stopped for 2 us inside it");
      host_expect_loss(1'b1, stray);
      host_clock_gap(0.0, 2000.0, 5000);
      host_page(1, result, data);
      check(CHECK_HOST, result != 0, "page 1 arrived whole although CLKOUT stopped for 2 us inside it");
      #30000;
      host_expect_loss(1'b0, stray, 1'b1);
      step($sformatf("page 1 was cut short (status %0d), %0d bytes arrived late; purge and ask again", result, stray));
      host_page(1, result, data);
      check(CHECK_HOST, result == 0, $sformatf("page request 1 answered with status %0d", result));
      if (result == 0)
        check_offload_page(recording, 1, data);
      host_expect_loss(1'b0, stray);
      check(CHECK_HOST, stray == 0, $sformatf("%0d bytes arrived after the offload", stray));
      change_mode(MODE_IDLE, 2000000.0, reached);
    endtask

    // Reset of sys_clk alone at line rate: idle with the time base at zero, rebuild from the page headers, replay
    task scenario_sys_reset();
      traffic_t        t;
      int              first_wire [PORTS];
      int              recording;
      logic [31:0]     value;
      logic [15:0]     masks [int];
      request_t        r;
      int              ticket;
      longint unsigned pps_edge;
      longint unsigned time_read;
      longint unsigned pps_read;
      realtime         pps_at;
      bit              reached;
      real             ppm [PORTS] = '{-60.0, 25.0, 85.0, -35.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 2, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // Reset with pages in flight, once the first pair has programmed
      while (!program_done(0))
        #1000;
      #(5000.0 + traffic_random(3000));
      call(make(REQ_SDRAM_LAPSE), ticket);
      step("reset of sys for 200 ns, with a PPS edge in the first cycle after it");
      r = make(REQ_DOMAIN_RESET);
      r.text = "sys";
      r.values[0] = 200.0;
      r.arguments[0] = 1;
      call(r, ticket);
      pps_edge = longint'(count_result[ticket]);
      pps_at = time_result[ticket];

      // The first register request after the reset is answered
      reg_read(REG_MODE, value);
      check(CHECK_REGISTER_MODE, last_read_ok && value[1:0] == MODE_IDLE,
            $sformatf("MODE reads %0d after the sys_clk reset", value[1:0]));
      reg_read_time(REG_TIME_LOW, time_read);
      check(CHECK_REGISTER_TIME, time_read <= longint'($realtime - pps_at) + 64,
            $sformatf("time base %0d, %0.0f ns after the reset ended", time_read, $realtime - pps_at));
      reg_read_time(REG_PPS_TIME_LOW, pps_read);
      check(CHECK_PPS, pps_read == pps_edge || pps_read == pps_edge + 8,
            $sformatf("PPS_TIME %0d, time base at the PPS edge in the first cycle %0d", pps_read, pps_edge));

      // The power-up scan rebuilds the recording from its page headers
      wait_phys_idle(10000000.0);
      wait_mode(0, 3000000.0, reached);
      check(CHECK_MODE_END, reached, "MODE did not read idle with BUSY clear after the sys_clk reset");
      check_run_recording(recording, first_wire, 1'b0);
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_COUNTERS, value == 32'(recorded_pages - 1),
            $sformatf("LAST_PAGE %0d after the rebuild, the run of programmed pages ends at %0d", value,
                      recorded_pages - 1));

      // Without a rebuilt recording there is nothing to replay, and the replay counts as failed
      if (value != 32'(recorded_pages - 1)) begin
        check(CHECK_SCENARIO, 1'b0, "replay after the sys_clk reset not run: the recording was not rebuilt");
        return;
      end
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      run_replay(0, masks, 20000, 20000000.0, recorded_pages - 1);
    endtask

    // Power fail during a recording: flush, closing index, replay of the run, then power-up
    task scenario_power_fail();
      traffic_t    t;
      int          first_wire [PORTS];
      int          recording;
      logic [31:0] value;
      logic [31:0] status_value;
      logic [15:0] masks [int];
      int          ticket;
      real         ppm [PORTS] = '{35.0, -55.0, 5.0, -90.0};

      phy_clocks(ppm, 0.02);
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 2, idle_percent: 0, max_idle: 1, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);

      // Power fail with pages in flight, once the first pair is on its way to flash
      while (!program_issued(0))
        #1000;
      #(50000.0 + traffic_random(3000));
      step("power-fail warning");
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
      check(CHECK_POWER_FAIL, erase_after_power_fail == 0,
            $sformatf("%0d erases issued after the warning", erase_after_power_fail));
      reg_read(REG_STATUS, status_value);
      check(CHECK_POWER_FAIL, status_value[4] && status_value[5], $sformatf("STATUS 0x%02h after the flush",
                                                                            status_value));
      wait_phys_idle(10000000.0);
      check_run_recording(recording, first_wire, 1'b1);

      // Replay of the flushed recording ends at the last whole record of the run
      call(make(REQ_POWER_RESTORE), ticket);
      #2000;
      run_replay(0, masks, 20000, 20000000.0, recorded_pages - 1);

      // Power cycle: the index must be found at power-up
      step("power cycle");
      call(make(REQ_SDRAM_LAPSE), ticket);
      domain_reset("all", 2000.0);
      power_up();
      reg_read(REG_STATUS, status_value);
      check(CHECK_POWER_FAIL, status_value[6], $sformatf("STATUS 0x%02h after power-up: index not valid",
                                                         status_value));
      reg_read(REG_LAST_PAGE, value);
      check(CHECK_POWER_FAIL, value == 32'(recorded_pages - 1),
            $sformatf("LAST_PAGE %0d after power-up, expected %0d", value, recorded_pages - 1));
      if (!status_value[6] || value != 32'(recorded_pages - 1)) begin
        check(CHECK_SCENARIO, 1'b0, "replay after the power cycle not run: no recording found at power-up");
        return;
      end
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      run_replay(0, masks, 20000, 20000000.0, recorded_pages - 1);
    endtask

    // A recording cut by a power fail or a reset: the unbroken run of programmed pages, up to the last whole record
    task check_run_recording(input int recording, input int first_wire [PORTS], input bit with_index);
      bytes_t pages [$];
      bytes_t raw [$];
      string  message;
      int     run = 0;

      step("check the run of programmed pages");
      export_models();
      flash_scan(recording);
      while (flash_copies.exists(run))
        run++;
      check(CHECK_POWER_FAIL, run > 0, "no page of the recording in flash after the power fail");
      recorded = {};
      recorded_pages = run;
      if (run == 0)
        return;
      read_recording(run - 1, pages, raw);
      partial_tail = parse_log(pages, int'(get_le(pages[run - 1], 18, 2)), recorded, message) < 0;
      expected_image = new();
      foreach (recorded[i])
        expected_image.append(recorded[i]);
      step($sformatf("%0d pages in the run, %0d whole records%s", run, recorded.size(),
                     partial_tail ? ", one record cut at the end of the run" : ""));
      for (int port = 0; port < PORTS; port++) begin
        expected_runts[port] = 0;
        expected_drops[port] = 0;
        match_port(port, recorded, first_wire[port], 2);
      end

      // Every page of the run but the last, header and data, against the pages rebuilt from the records
      for (int g = 0; g + 1 < run && g + 1 < expected_image.page_count(); g++) begin
        bytes_t want;
        int     mismatch = -1;
        expected_image.expected_page(g, recording, 0, want);
        for (int i = 0; i < PAGE_BYTES; i++)
          if (pages[g][i] != want[i]) begin
            mismatch = i;
            break;
          end
        check(mismatch < PAGE_HEADER_BYTES ? CHECK_PAGE_HEADER : CHECK_PAGE_DATA, mismatch < 0,
              $sformatf("page %0d byte %0d: 0x%02h, expected 0x%02h", g, mismatch,
                        mismatch < 0 ? 0 : pages[g][mismatch], mismatch < 0 ? 0 : want[mismatch]));
      end
      if (with_index)
        check_index(recording, run);
    endtask

    // Log protocol scenarios: a domain reset fired by an event at the manager's ports

    function void arm(input event_kind_t kind, input int channel, input channel_op_t op, input int page_number,
                      input int block, input int delay_cycles, input string domain);
      trigger.kind         = kind;
      trigger.channel      = channel;
      trigger.op           = op;
      trigger.page_number  = page_number;
      trigger.block        = block;
      trigger.delay_cycles = delay_cycles;
      trigger.domain       = domain;
      trigger.width        = (domain == "ecc") ? 8 * 11.111 : 8 * 10.0;
      trigger_fired        = 1'b0;
      trigger.armed        = 1'b1;
    endfunction

    // Record enough for pairs to program and slots to be reused, then stop and check
    task lp_record(output int recording, output int first_wire [PORTS], input int frames, input bit armed_before);
      traffic_t t;
      power_up();
      start_recording(recording, first_wire);
      t = '{frames: frames, runt_percent: 0, fcs_percent: 0, idle_percent: 70, max_idle: 400, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(20000000.0);
      stop_recording(20000000.0);
      if (armed_before)
        check(CHECK_SCENARIO, trigger_fired, "the armed reset never fired");
      check_recording(recording, 1'b0, 0, first_wire);
    endtask

    function int first_command(input int channel, input channel_op_t op, input int from);
      for (int i = from; i < command_log.size(); i++)
        if (command_log[i].channel == channel && command_log[i].op == op)
          return i;
      return -1;
    endfunction

    // LP-01: the first erase of channel 0 reaches its descriptor FIFO in the cycle the ecc_clk reset asserts
    task scenario_lp01();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      int          first;
      int          again;
      arm(EVENT_COMMAND, 0, OP_ERASE_PAIR, -1, -1, 0, "ecc");
      lp_record(recording, first_wire, plus_frames, 1'b1);
      first = first_command(0, OP_ERASE_PAIR, 0);
      again = (first < 0) ? -1 : first_command(0, OP_ERASE_PAIR, first + 1);
      check(CHECK_SCENARIO, first >= 0 && again >= 0 && command_log[again].row == command_log[first].row &&
                            command_log[again].attempt == command_log[first].attempt + 1,
            "the erase cut by the reset is not issued again to the same block pair with the next attempt");
      if (first >= 0 && again >= 0) begin
        realtime passed = 0;
        foreach (done_log[i])
          if (passed == 0 && done_log[i].channel == 0 && done_log[i].op == OP_ERASE_PAIR &&
              done_log[i].attempt == command_log[again].attempt && !done_log[i].failed)
            passed = done_log[i].at;
        foreach (command_log[i])
          if (command_log[i].channel == 0 && command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} &&
              command_log[i].row.lun == command_log[first].row.lun &&
              command_log[i].row.block / 2 == command_log[first].row.block / 2)
            check(CHECK_SCENARIO, passed != 0 && command_log[i].at > passed,
                  "a program reached the block pair before its repeated erase passed");
      end
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // LP-02: an ecc_clk reset that ends while the manager issues the first erases of a recording
    task scenario_lp02();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      traffic_t    t;
      logic [31:0] value;
      realtime     start;
      int          first;
      bit          reached;
      power_up();
      reg_write(REG_REPLAY_LEAD, 32'd20000, 0, CHECK_REGISTER_VALUE, "REPLAY_LEAD");
      export_models();
      first_wire_now(first_wire);
      start = $realtime;
      fork
        reg_write(REG_MODE, 32'(MODE_RECORD), 0, CHECK_REGISTER_MODE, "record");
        begin
          #(1000.0 + 40.0 * plus_int("sweep", 0));
          domain_reset("ecc", 8 * 11.111);
        end
      join
      reg_read(REG_RECORDING, value);
      recording = int'(value);
      first = first_command(0, OP_ERASE_PAIR, 0);
      step($sformatf("first erase of channel 0 taken %0.1f ns after the mode write was sent",
                     first < 0 ? -1.0 : command_log[first].at - start));

      // Frames are logged once the preparation has ended
      wait_mode(MODE_RECORD, preparation_bound(), reached);
      check(CHECK_MODE_END, reached, "MODE did not read record with BUSY clear after the preparation");
      #2000;
      t = '{frames: plus_frames, runt_percent: 0, fcs_percent: 0, idle_percent: 20, max_idle: 100, long_frames: 0};
      for (int port = 0; port < PORTS; port++)
        queue_traffic(port, t);
      wait_phys_idle(20000000.0);
      stop_recording(20000000.0);
      check_recording(recording, 1'b0, 0, first_wire);
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // LP-05 and LP-09: an ecc_clk reset around the completion of the pair of pages 0 and 8
    task scenario_lp_completion(input bit after_handshake);
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      realtime     done_at = 0;
      arm(EVENT_DONE, 0, OP_PROGRAM_PAIR, 0, -1, plus_int("sweep", 0), "ecc");
      lp_record(recording, first_wire, plus_frames, 1'b1);
      foreach (done_log[i])
        if (done_at == 0 && done_log[i].channel == 0 && done_log[i].page_number == 0 &&
            done_log[i].op == OP_PROGRAM_PAIR && !done_log[i].failed)
          done_at = done_log[i].at;
      if (after_handshake)
        foreach (command_log[i])
          if (command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} && command_log[i].page_number == 0)
            check(CHECK_SCENARIO, done_at == 0 || command_log[i].at < done_at,
                  "page 0 dispatched again after its program completed");
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // LP-06: the failing completion of an erase meets an ecc_clk reset
    task scenario_lp06();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      request_t    r = make(REQ_FLASH_FAIL_ERASE, 0);
      int          ticket;
      int          retried = 0;
      realtime     retry_passed = 0;
      r.arguments[1] = 0;
      r.arguments[2] = 2;
      call(r, ticket);
      arm(EVENT_DONE, 0, OP_ERASE_PAIR, -1, 2, plus_int("sweep", 0), "ecc");
      lp_record(recording, first_wire, plus_frames, 1'b1);
      foreach (command_log[i])
        if (command_log[i].channel == 0 && command_log[i].op == OP_ERASE_PAIR && command_log[i].row.lun == 0 &&
            command_log[i].row.block == 2 && command_log[i].attempt > 1)
          retried++;
      foreach (done_log[i])
        if (done_log[i].channel == 0 && done_log[i].op == OP_ERASE_PAIR && done_log[i].row.lun == 0 &&
            done_log[i].row.block == 2 && done_log[i].attempt > 1 && !done_log[i].failed && retry_passed == 0)
          retry_passed = done_log[i].at;
      foreach (command_log[i])
        if (command_log[i].channel == 0 && command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} &&
            command_log[i].row.lun == 0 && command_log[i].row.block / 2 == 1)
          check(CHECK_SCENARIO, retried != 0 && retry_passed != 0 && command_log[i].at > retry_passed,
                "a program reached block pair 1 of LUN 0, whose erase failed, without a passing erase of the next attempt");
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // LP-07: an onfi_clk reset while the first corrected sector of page 0 leaves the decoder in replay
    task scenario_lp07();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      lp_record(recording, first_wire, plus_frames, 1'b0);
      arm(EVENT_DECODE, 0, OP_READ, -1, -1, 0, "onfi");
      run_replay(0, masks, 20000, 20000000.0);
      check(CHECK_SCENARIO, trigger_fired, "the armed reset never fired");
    endtask

    // LP-08: pages 0 and 8 close and are dispatched once, as one pair with attempt 1
    task scenario_lp08();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      int          programs = 0;
      lp_record(recording, first_wire, plus_frames, 1'b0);
      foreach (command_log[i])
        if (command_log[i].op inside {OP_PROGRAM, OP_PROGRAM_PAIR} &&
            (command_log[i].page_number == 0 || command_log[i].page_number == 8)) begin
          programs++;
          check(CHECK_SCENARIO, command_log[i].op == OP_PROGRAM_PAIR && command_log[i].page_number == 0 &&
                                command_log[i].pair_number == 8 && command_log[i].attempt == 1,
                $sformatf("program of page %0d: operation %0d, pair %0d, attempt %0d", command_log[i].page_number,
                          command_log[i].op, command_log[i].pair_number, command_log[i].attempt));
        end
      check(CHECK_SCENARIO, programs == 1, $sformatf("%0d program descriptors carry page 0 or 8", programs));
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // LP-10: an onfi_clk reset with two pairs of channel 0 in flight
    task scenario_lp10();
      int          recording;
      int          first_wire [PORTS];
      logic [15:0] masks [int];
      flash_row_t  rows [$];
      int          dispatched = 0;
      arm(EVENT_COMMAND, 0, OP_PROGRAM_PAIR, 16, -1, 2000, "onfi");
      lp_record(recording, first_wire, plus_frames, 1'b1);

      // Check the precondition: pairs 0 and 16 of channel 0 both dispatched before the reset
      foreach (command_log[i])
        if (command_log[i].channel == 0 && command_log[i].op == OP_PROGRAM_PAIR && command_log[i].attempt == 1 &&
            command_log[i].at < trigger_fired_at)
          dispatched++;
      check(CHECK_SCENARIO, dispatched == 2,
            $sformatf("%0d pairs of channel 0 dispatched before the reset, expected 2 in flight", dispatched));
      foreach (done_log[i])
        if (done_log[i].channel == 0 && done_log[i].op == OP_PROGRAM_PAIR)
          check(CHECK_SCENARIO, done_log[i].at > trigger_fired_at || done_log[i].attempt > 1,
                "a pair of channel 0 completed before the reset, so two pairs were not in flight");
      foreach (command_log[i])
        if (command_log[i].channel == 0 && command_log[i].op == OP_PROGRAM_PAIR && command_log[i].attempt > 1 &&
            command_log[i].at > trigger_fired_at)
          rows.push_back(command_log[i].row);
      check(CHECK_SCENARIO, rows.size() == 2 && rows[0] != rows[1],
            $sformatf("%0d pairs of channel 0 dispatched again after the reset, to distinct pages: %0d", rows.size(),
                      rows.size() == 2 && rows[0] != rows[1]));
      run_replay(0, masks, 20000, 20000000.0);
    endtask

    // No erase may be taken later than ISSUE_CYCLES after the manager sees power fail
    // Report the late erases after the loop, because a step() call inside it lost the loop's counts (Verilator 5.046)
    function void check_erase_stop();
      int     erases = 0;
      int     late = 0;
      longint latest = -1;
      string  first_late = "";
      foreach (command_log[i]) begin
        command_event_t e = command_log[i];
        if (e.op != OP_ERASE_PAIR || e.power_fail_cycles < 0)
          continue;
        erases++;
        if (e.power_fail_cycles > latest)
          latest = e.power_fail_cycles;
        if (e.power_fail_cycles > ISSUE_CYCLES) begin
          late++;
          if (first_late == "")
            first_late = $sformatf("channel %0d LUN %0d block %0d attempt %0d at %0d cycles", e.channel, e.row.lun,
                                   e.row.block, e.attempt, e.power_fail_cycles);
        end
      end
      check(CHECK_POWER_FAIL, late == 0,
            $sformatf("%0d erases taken later than %0d cycles after power fail, the first on %s", late, ISSUE_CYCLES,
                      first_late));
      if (erases != 0)
        step($sformatf("%0d erases taken after power fail, the latest %0d cycles after it", erases, latest));
    endfunction

    // End of a scenario: model rules, host, pins, then the result line
    task finish();
      export_models();
      if (sdram_errors_at_start[0] + sdram_errors_at_start[1] != 0)
        step($sformatf("not counted: SDRAM model violations in the first 200 ns: A %0d, B %0d",
                       sdram_errors_at_start[0], sdram_errors_at_start[1]));
      check(CHECK_MEMORY_MODELS, sdram_errors[0] == sdram_errors_at_start[0] &&
                                 sdram_errors[1] == sdram_errors_at_start[1],
            $sformatf("SDRAM model violations after 200 ns: A %0d, B %0d", sdram_errors[0] - sdram_errors_at_start[0],
                      sdram_errors[1] - sdram_errors_at_start[1]));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (flash_errors_at_start[channel] != 0)
          step($sformatf("not counted: ONFI model %0d violations in the first 200 ns: %0d", channel,
                         flash_errors_at_start[channel]));
        check(CHECK_MEMORY_MODELS, flash_errors[channel] == flash_errors_at_start[channel],
              $sformatf("ONFI model %0d reports %0d violations after 200 ns", channel,
                        flash_errors[channel] - flash_errors_at_start[channel]));
      end
      check(CHECK_HOST, host_protocol_errors == 0 && host_timing_errors == 0,
            $sformatf("host model: %0d protocol and %0d timing errors", host_protocol_errors, host_timing_errors));
      for (int port = 0; port < PORTS; port++)
        check(CHECK_PIN_TIMING, tx_timing_errors[port] == 0,
              $sformatf("port %0d: %0d transmit setup or hold errors", port, tx_timing_errors[port]));
      check(CHECK_SCENARIO, erase_rule_errors == 0,
            $sformatf("%0d erase rule errors (a second erase on a LUN, a second erase ahead on a channel, or a preparation erase aborted)",
                      erase_rule_errors));
      check(CHECK_SCENARIO, notice_rule_errors == 0,
            $sformatf("%0d commands taken between a domain reset and its reset notice", notice_rule_errors));
      check_erase_stop();
      print_checks();
      $display("%t SCENARIO %s: %s", $realtime, scenario_name, total_failed() == 0 ? "PASS" : "FAIL");
      tb_exit(total_passed(), total_failed());
    endtask

    // Channel activity for the report of a run that hangs
    function void print_channels();
      for (int c = 0; c < CHANNELS; c++) begin
        int commands = 0;
        int completions = 0;
        int last_command = -1;
        int last_done = -1;
        foreach (command_log[i])
          if (command_log[i].channel == c) begin
            commands++;
            last_command = i;
          end
        foreach (done_log[i])
          if (done_log[i].channel == c) begin
            completions++;
            last_done = i;
          end
        step($sformatf("channel %0d: %0d commands, %0d completions, %0d reset notices", c, commands, completions,
                       channel_resets_seen[c]));
        if (last_command >= 0)
          step($sformatf("  last command at %0.0f ns: op %0d attempt %0d page %0d LUN %0d block %0d page %0d",
                         command_log[last_command].at, command_log[last_command].op,
                         command_log[last_command].attempt, command_log[last_command].page_number,
                         command_log[last_command].row.lun, command_log[last_command].row.block,
                         command_log[last_command].row.page));
        if (last_done >= 0)
          step($sformatf("  last completion at %0.0f ns: op %0d attempt %0d page %0d LUN %0d block %0d failed %0d",
                         done_log[last_done].at, done_log[last_done].op, done_log[last_done].attempt,
                         done_log[last_done].page_number, done_log[last_done].row.lun, done_log[last_done].row.block,
                         done_log[last_done].failed));
      end
    endfunction

    task watchdog();
      #1;
      #(1000.0 * timeout_us);
      check(CHECK_SCENARIO, 1'b0, $sformatf("time-out after %0d us of simulated time", timeout_us));
      print_channels();
      finish();
    endtask

    `include "scenarios_mode.svh"
    `include "scenarios_power.svh"

    task run();
      bit handled;
      if (!$value$plusargs("scenario=%s", scenario_name))
        scenario_name = "rec_replay";
      plus_seed   = plus_int("seed", 1);
      plus_frames = plus_int("frames", 40);
      plus_sets   = plus_int("sets", 10);
      timeout_us  = plus_int("timeout_us", 60000);
      traffic_state = 32'(plus_seed) * 2654435761 + 7;
      $display("%t == scenario %s, seed %0d, %0d frames, %0d sets", $realtime, scenario_name, plus_seed, plus_frames,
               plus_sets);
      fork
        watchdog();
      join_none
      case (scenario_name)
        "rec_replay":    scenario_rec_replay();
        "stamp_skew":    scenario_stamp_skew();
        "backpressure":  scenario_backpressure();
        "rxc_loss":      scenario_rxc_loss();
        "ecc_reset":     scenario_domain_reset("ecc");
        "onfi_reset":    scenario_domain_reset("onfi");
        "uncorrectable": scenario_uncorrectable();
        "replay_mid":    scenario_replay_mid();
        "power_fail":    scenario_power_fail();
        "sys_reset":     scenario_sys_reset();
        "usb_reset":     scenario_usb_reset();
        "lp01":          scenario_lp01();
        "lp02":          scenario_lp02();
        "lp05":          scenario_lp_completion(1'b0);
        "lp06":          scenario_lp06();
        "lp07":          scenario_lp07();
        "lp08":          scenario_lp08();
        "lp09":          scenario_lp_completion(1'b1);
        "lp10":          scenario_lp10();
        default: begin
          run_mode_scenario(scenario_name, handled);
          if (!handled)
            run_power_scenario(scenario_name, handled);
          check(CHECK_SCENARIO, handled, {"unknown scenario ", scenario_name});
        end
      endcase
      finish();
    endtask

  endclass

endpackage
