// Capture port self-check

module port_selfcheck_tb;

  // Clocks
  logic sys_clk = 1'b0;
  logic txc_clk = 1'b0;
  logic rgmii_rxc = 1'b0;
  logic sys_rst = 1'b1;
  real  rx_half_period = 4.0005;
  bit   rx_running = 1'b1;
  real  rx_pause = 0.0;
  bit   rx_restarted = 1'b0;

  always #4 sys_clk = ~sys_clk;

  initial begin
    #2;
    forever #4 txc_clk = ~txc_clk;
  end

  initial begin
    #1.3;
    forever begin
      if (rx_running) begin
        rgmii_rxc = 1'b1;
        #(rx_half_period);
        rgmii_rxc = 1'b0;
        #(rx_half_period);
        if (rx_pause > 0.0) begin
          #(rx_pause);
          rx_pause     = 0.0;
          rx_restarted = 1'b1;
        end
      end else begin
        #1;
      end
    end
  end

  // Time base
  logic        set_valid = 1'b0;
  logic [63:0] set_value = '0;
  logic        set_enable = 1'b1;
  logic        set_refused;
  logic        pps_async = 1'b0;
  logic [63:0] time_now;
  logic [3:0]  time_gray;
  logic [63:7] time_epoch_delayed;
  logic [63:0] pps_time;

  time_base base (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .set_valid(set_valid), .set_value(set_value), .set_enable(set_enable),
    .set_refused(set_refused), .pps_async(pps_async), .time_now(time_now), .time_gray(time_gray),
    .time_epoch_delayed(time_epoch_delayed), .pps_time(pps_time)
  );

  // Port under test
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;
  logic        rgmii_txc;
  logic        rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic        record_enable = 1'b1;
  logic        rx_frame_valid;
  logic        rx_frame_ready;
  logic [63:0] rx_frame_stamp;
  logic [13:0] rx_frame_length;
  logic        rx_frame_fcs_error;
  logic        rx_frame_truncated;
  logic [15:0] rx_frame_dropped;
  logic        rx_data_valid;
  logic        rx_data_ready;
  logic [31:0] rx_data;
  logic        rx_data_last;
  logic        rx_stopped;
  logic        tx_frame_valid = 1'b0;
  logic        tx_frame_ready;
  logic [63:0] tx_frame_due = '0;
  logic [13:0] tx_frame_length = '0;
  logic        tx_data_valid = 1'b0;
  logic        tx_data_ready;
  logic [31:0] tx_data = '0;
  logic        tx_data_last = 1'b0;
  logic        link_up;
  logic        port_in_reset;
  logic [5:0]  port_events;

  capture_port dut (.*);

  // Bookkeeping
  int passed = 0;
  int failed = 0;

  task automatic step(input string what);
    $display("%t == %s (%0d passed, %0d failed so far)", $realtime, what, passed, failed);
  endtask

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t MISS: %s", $realtime, what);
    end
  endtask

  // Count the event pulses as the register file does, and check their spacing
  int frames_count;
  int fcs_error_count;
  int runt_count;
  int drop_count;
  int sent_count;
  int late_count;
  int event_cycle[6] = '{default: -100};
  int cycle = 0;

  always @(posedge sys_clk) begin
    cycle++;
    if (sys_rst) begin
      frames_count    = 0;
      fcs_error_count = 0;
      runt_count      = 0;
      drop_count      = 0;
      sent_count      = 0;
      late_count      = 0;
      if (port_events != '0)
        check(1'b0, "event raised in sys_rst");
    end else begin
      frames_count    += int'(port_events[0]);
      fcs_error_count += int'(port_events[1]);
      runt_count      += int'(port_events[2]);
      drop_count      += int'(port_events[3]);
      sent_count      += int'(port_events[4]);
      late_count      += int'(port_events[5]);
      for (int i = 0; i < 6; i++)
        if (port_events[i]) begin
          if (cycle - event_cycle[i] < 16)
            check(1'b0, $sformatf("event %0d raised %0d cycles after the previous one", i, cycle - event_cycle[i]));
          event_cycle[i] = cycle;
        end
    end
  end

  task automatic clear_counts();
    frames_count    = 0;
    fcs_error_count = 0;
    runt_count      = 0;
    drop_count      = 0;
    sent_count      = 0;
    late_count      = 0;
  endtask

  function automatic logic [31:0] crc32(input byte data[$]);
    logic [31:0] crc = '1;
    foreach (data[i])
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ ((crc[0] ^ data[i][b]) ? 32'hEDB88320 : 32'h0);
    return ~crc;
  endfunction

  // Build a frame whose bytes 14..17 carry its identifier, with a correct FCS
  function automatic void make_frame(input int id, input int length, ref byte frame[$]);
    frame = {};
    for (int i = 0; i < length - 4; i++)
      frame.push_back(byte'((i * 7 + id * 13) ^ (i >> 3)));
    if (length >= 18)
      for (int i = 0; i < 4; i++)
        frame[14 + i] = byte'(id >> (8 * i));
    begin
      logic [31:0] fcs = crc32(frame);
      for (int i = 0; i < 4; i++)
        frame.push_back(byte'(fcs >> (8 * i)));
    end
  endfunction

  // PHY model: one entry per RXC cycle, driven a quarter period before each edge
  typedef struct packed {
    logic       dv;
    logic       er;
    logic       sfd;
    logic [7:0] data;
    logic [31:0] id;
    logic [15:0] pause;
  } phy_cycle_t;

  phy_cycle_t phy_queue[$];
  phy_cycle_t phy_current = '0;
  longint     sfd_time[int];
  int         sfd_pending_id = -1;

  always @(negedge rgmii_rxc) begin
    #(rx_half_period / 2);
    phy_current = phy_queue.size() != 0 ? phy_queue.pop_front() : '0;
    rgmii_rxd    = phy_current.data[3:0];
    rgmii_rx_ctl = phy_current.dv;
    if (phy_current.sfd)
      sfd_pending_id = int'(phy_current.id);
    if (phy_current.pause != '0)
      rx_pause = real'(phy_current.pause);
  end

  logic [15:0] restart_phases = '0;

  always @(posedge rgmii_rxc) begin
    if (rx_restarted) begin
      restart_phases[time_now[6:3]] = 1'b1;
      rx_restarted = 1'b0;
    end
    if (sfd_pending_id >= 0) begin
      sfd_time[sfd_pending_id] = longint'(time_now);
      sfd_pending_id = -1;
    end
    #(rx_half_period / 2);
    rgmii_rxd    = phy_current.data[7:4];
    rgmii_rx_ctl = phy_current.dv ^ phy_current.er;
  end

  task automatic phy_send(input int id, input byte frame[$], input int error_at = -1, input int preamble = 7);
    for (int i = 0; i < preamble; i++)
      phy_queue.push_back('{dv: 1'b1, er: 1'b0, sfd: 1'b0, data: 8'h55, id: 32'(id), pause: '0});
    phy_queue.push_back('{dv: 1'b1, er: 1'b0, sfd: 1'b1, data: 8'hD5, id: 32'(id), pause: '0});
    foreach (frame[i])
      phy_queue.push_back('{dv: 1'b1, er: 1'(i == error_at), sfd: 1'b0, data: frame[i], id: 32'(id), pause: '0});
    for (int i = 0; i < 12; i++)
      phy_queue.push_back('0);
  endtask

  task automatic phy_drain();
    while (phy_queue.size() != 0)
      @(posedge rgmii_rxc);
    repeat (4) @(posedge rgmii_rxc);
  endtask

  // Expected frames, keyed by identifier
  typedef struct {
    byte frame[$];
    bit  fcs_error;
    int  dropped_before;
  } expected_t;

  expected_t expected[int];
  logic [15:0] stamp_phases = '0;
  int        received_ids[$];
  int        restart_edge_of[int];
  int        stamp_misses_at_edge[9] = '{default: 0};
  bit        reader_stall = 1'b0;

  // Reader: take descriptors and words, check them against the expected frame
  always @(posedge sys_clk) begin
    rx_frame_ready <= !reader_stall && !sys_rst;
    rx_data_ready  <= !reader_stall && !sys_rst && ($urandom_range(0, 3) != 0);
  end

  typedef struct {
    byte bytes[$];
  } frame_bytes_t;

  frame_bytes_t data_frames[$];
  frame_bytes_t data_current;

  // Collect data words apart from descriptors, since a word may move in the same cycle as its descriptor
  always @(posedge sys_clk) begin
    if (rx_data_valid && rx_data_ready) begin
      for (int i = 0; i < 4; i++)
        data_current.bytes.push_back(byte'(rx_data >> (8 * i)));
      if (rx_data_last) begin
        data_frames.push_back(data_current);
        data_current.bytes = {};
      end
    end
  end

  initial begin
    forever begin
      byte          bytes[$];
      logic [63:0]  stamp;
      int           length;
      bit           fcs_error;
      bit           truncated;
      int           dropped;
      int           id;
      do @(posedge sys_clk); while (!(rx_frame_valid && rx_frame_ready));
      stamp     = rx_frame_stamp;
      stamp_phases[stamp[6:3]] = 1'b1;
      length    = int'(rx_frame_length);
      fcs_error = rx_frame_fcs_error;
      truncated = rx_frame_truncated;
      dropped   = int'(rx_frame_dropped);
      wait (data_frames.size() != 0);
      bytes = data_frames.pop_front().bytes;
      id = {bytes[17], bytes[16], bytes[15], bytes[14]};
      received_ids.push_back(id);
      if (!expected.exists(id)) begin
        check(1'b0, $sformatf("unexpected frame id %0d length %0d", id, length));
      end else begin
        int     want_length;
        bit     bytes_ok;
        longint difference;
        want_length = expected[id].frame.size() > 1522 ? 1522 : expected[id].frame.size();
        bytes_ok    = 1'b1;
        difference  = longint'(stamp) - sfd_time[id];
        for (int i = 0; i < bytes.size(); i++)
          if (i < want_length ? bytes[i] != expected[id].frame[i] : bytes[i] != 8'h00)
            bytes_ok = 1'b0;
        check(length == want_length, $sformatf("frame %0d length %0d, want %0d", id, length, want_length));
        check(bytes.size() == ((want_length + 3) / 4) * 4, $sformatf("frame %0d word count", id));
        check(bytes_ok, $sformatf("frame %0d bytes or zero padding", id));
        check(fcs_error == expected[id].fcs_error, $sformatf("frame %0d fcs_error %0d", id, fcs_error));
        check(truncated == (expected[id].frame.size() > 1522), $sformatf("frame %0d truncated", id));
        check(dropped == expected[id].dropped_before || expected[id].dropped_before < 0,
              $sformatf("frame %0d dropped %0d, want %0d", id, dropped, expected[id].dropped_before));
        check(difference == 0 || difference == -8,
              $sformatf("frame %0d stamp %0d, SFD edge at %0d", id, stamp, sfd_time[id]));
        if (restart_edge_of.exists(id) && difference != 0 && difference != -8)
          stamp_misses_at_edge[restart_edge_of[id]]++;
        expected.delete(id);
      end
    end
  end

  task automatic send_expected(input int id, input int length, input bit corrupt = 1'b0,
                               input int dropped_before = 0, input int error_at = -1);
    byte frame[$];
    make_frame(id, length, frame);
    if (corrupt)
      frame[20] = frame[20] ^ 8'h01;
    if (length >= 64) begin
      expected_t entry;
      entry.frame          = frame;
      entry.fcs_error      = corrupt || error_at >= 0;
      entry.dropped_before = dropped_before;
      expected[id]         = entry;
    end
    phy_send(id, frame, error_at);
  endtask

  task automatic wait_reader_idle(input int limit_cycles = 20000);
    int cycles = 0;
    while (expected.size() != 0 && cycles < limit_cycles) begin
      @(posedge sys_clk);
      cycles++;
    end
    check(expected.size() == 0, $sformatf("%0d expected frames never arrived", expected.size()));
    expected.delete();
  endtask

  // Assert the word spacing that the receive FIFO's space check relies on
  logic word_valid_last = 1'b0;

  always @(posedge dut.rx_clk) begin
    if (dut.word_valid && word_valid_last)
      check(1'b0, "receive words in two consecutive cycles");
    word_valid_last <= dut.word_valid;
  end

  // Watch for a hold during the pause step
  bit pause_step = 1'b0;
  bit pause_hold = 1'b0;

  always @(posedge sys_clk)
    if (pause_step && port_in_reset)
      pause_hold = 1'b1;

  // Transmit monitor: bytes as a PHY sees them on TXC edges
  byte    tx_seen[$];
  longint tx_start_time[$];
  int     tx_gaps[$];
  int     tx_idle_cycles = 100;
  byte    tx_current[$];
  logic [3:0] tx_low_nibble;
  logic       tx_enable_high;

  always @(posedge rgmii_txc) begin
    tx_low_nibble  = rgmii_txd;
    tx_enable_high = rgmii_tx_ctl;
    if (rgmii_tx_ctl && tx_idle_cycles > 0) begin
      tx_start_time.push_back(longint'(time_now));
      tx_gaps.push_back(tx_idle_cycles);
      tx_current = {};
    end
    if (!rgmii_tx_ctl) begin
      if (tx_idle_cycles == 0)
        tx_seen = tx_current;
      tx_idle_cycles++;
    end else begin
      tx_idle_cycles = 0;
    end
  end

  always @(negedge rgmii_txc)
    if (tx_enable_high)
      tx_current.push_back(byte'({rgmii_txd, tx_low_nibble}));

  task automatic tx_push(input longint due, input byte frame[$]);
    int words = (frame.size() + 3) / 4;
    @(posedge sys_clk);
    #1;
    tx_frame_valid  = 1'b1;
    tx_frame_due    = 64'(due);
    tx_frame_length = 14'(frame.size());
    do @(posedge sys_clk); while (!tx_frame_ready);
    #1;
    tx_frame_valid = 1'b0;
    for (int w = 0; w < words; w++) begin
      logic [31:0] word = '0;
      for (int i = 0; i < 4; i++)
        if (4 * w + i < frame.size())
          word[8*i +: 8] = frame[4 * w + i];
      tx_data_valid = 1'b1;
      tx_data       = word;
      tx_data_last  = w == words - 1;
      do @(posedge sys_clk); while (!tx_data_ready);
      #1;
    end
    tx_data_valid = 1'b0;
  endtask

  // Tests
  localparam int NORMAL_LENGTHS[12] = '{64, 65, 66, 67, 100, 1500, 1518, 1522, 71, 64, 300, 128};
  localparam int PAUSE_NS[6] = '{40, 100, 250, 500, 750, 960};

  initial begin
    byte frame[$];
    int  id = 1;

    repeat (20) @(posedge sys_clk);
    #1 sys_rst = 1'b0;

    // Time base set and refusal
    step("time base set and refusal");
    @(posedge sys_clk);
    #1;
    set_value  = 64'd1_000_000_005;
    set_valid  = 1'b1;
    set_enable = 1'b0;
    @(posedge sys_clk);
    #1;
    set_valid  = 1'b0;
    check(set_refused && time_now < 64'd1000, "set outside idle is refused");
    @(posedge sys_clk);
    #1;
    set_valid  = 1'b1;
    set_enable = 1'b1;
    @(posedge sys_clk);
    #1;
    set_valid  = 1'b0;
    check(time_now == 64'd1_000_000_000 && !set_refused, $sformatf("time set to %0d", time_now));
    @(posedge sys_clk);
    check(time_gray == (time_now[6:3] ^ (time_now[6:3] >> 1)), "Gray output matches time_now");

    // PPS capture and glitch rejection
    step("PPS capture and glitch rejection");
    #3.1 pps_async = 1'b1;
    begin
      longint at_edge;
      at_edge = longint'(time_now);
      #100 pps_async = 1'b0;
      repeat (8) @(posedge sys_clk);
      check(pps_time == 64'(at_edge) || pps_time == 64'(at_edge + 8),
            $sformatf("PPS time %0d, pin edge during %0d", pps_time, at_edge));
      at_edge = longint'(pps_time);
      #1.2 pps_async = 1'b1;
      #12 pps_async = 1'b0;
      repeat (10) @(posedge sys_clk);
      check(pps_time == 64'(at_edge), "PPS glitch of 12 ns rejected");
    end

    // Release of the receive side after reset
    step("release of the receive side after reset");
    wait (!port_in_reset);
    check(link_up, "link up once released");

    // Normal frames
    step("normal frames");
    foreach (NORMAL_LENGTHS[i])
      send_expected(id++, NORMAL_LENGTHS[i]);
    phy_drain();
    wait_reader_idle();
    check(frames_count == 12, $sformatf("frames_count %0d", frames_count));

    // FCS error, receive error, runt, oversize and disabled frames
    step("FCS error, receive error, runt, oversize and disabled frames");
    send_expected(id++, 200, 1'b1);
    send_expected(id++, 200, 1'b0, 0, 50);
    send_expected(id++, 63);
    send_expected(id++, 1600);
    send_expected(id++, 2000, 1'b1);
    phy_drain();
    wait_reader_idle();
    check(fcs_error_count == 3, $sformatf("fcs_error_count %0d", fcs_error_count));
    check(runt_count == 1, $sformatf("runt_count %0d", runt_count));
    record_enable = 1'b0;
    repeat (4) @(posedge sys_clk);
    make_frame(id++, 200, frame);
    phy_send(id - 1, frame);
    phy_drain();
    record_enable = 1'b1;
    repeat (200) @(posedge sys_clk);
    check(frames_count == 16 && !rx_frame_valid, "disabled frame discarded");

    // A delimiter soon after record_enable rises is not taken, a later one is
    step("record enable delay");
    record_enable = 1'b0;
    repeat (10) @(posedge sys_clk);
    record_enable = 1'b1;
    for (int i = 0; i < 16; i++)
      phy_queue.push_back('0);
    make_frame(id++, 64, frame);
    phy_send(id - 1, frame);
    send_expected(id++, 64);
    phy_drain();
    wait_reader_idle();
    check(frames_count == 17 && runt_count == 1, $sformatf("frames_count %0d after the enable delay", frames_count));

    // FIFO full: stall the reader, overflow, then check the drop count
    step("receive FIFO full and drops");
    reader_stall = 1'b1;
    for (int i = 0; i < 12; i++) begin
      expected_t entry;
      make_frame(id, 1000, frame);
      entry.frame          = frame;
      entry.fcs_error      = 1'b0;
      entry.dropped_before = -1;
      expected[id]         = entry;
      phy_send(id, frame);
      id++;
    end
    phy_drain();
    reader_stall = 1'b0;
    repeat (3000) @(posedge sys_clk);
    begin
      int kept;
      kept = 12 - expected.size();
      check(drop_count == 12 - 8, $sformatf("drop_count %0d after 12 frames of 1,000 bytes", drop_count));
      check(kept == 8, $sformatf("%0d of 12 frames kept", kept));
      expected.delete();
    end
    send_expected(id++, 80, 1'b0, 4);
    phy_drain();
    wait_reader_idle();

    // As many minimum frames as the FIFO holds, so the committed frame count reaches its largest distance
    step("receive FIFO full of 64-byte frames");
    reader_stall = 1'b1;
    begin
      int drops_before;
      int kept;
      drops_before = drop_count;
      for (int i = 0; i < 120; i++) begin
        expected_t entry;
        make_frame(id, 64, frame);
        entry.frame          = frame;
        entry.fcs_error      = 1'b0;
        entry.dropped_before = -1;
        expected[id]         = entry;
        phy_send(id, frame);
        id++;
      end
      phy_drain();
      reader_stall = 1'b0;
      repeat (8000) @(posedge sys_clk);
      kept = 120 - expected.size();
      check(kept >= 107 && kept <= 108, $sformatf("%0d of 120 minimum frames kept", kept));
      check(drop_count - drops_before == 120 - kept, $sformatf("%0d drops counted", drop_count - drops_before));
      for (int i = 1; i < received_ids.size(); i++)
        if (received_ids[i] <= received_ids[i - 1])
          check(1'b0, $sformatf("frame %0d read after frame %0d", received_ids[i], received_ids[i - 1]));
      expected.delete();
    end
    send_expected(id++, 80, 1'b0, -1);
    phy_drain();
    wait_reader_idle();

    // Drops pending at the end of recording are not carried into the next one
    step("pending drops cleared between recordings");
    clear_counts();
    reader_stall = 1'b1;
    for (int i = 0; i < 10; i++) begin
      expected_t entry;
      make_frame(id, 1000, frame);
      entry.frame          = frame;
      entry.fcs_error      = 1'b0;
      entry.dropped_before = -1;
      expected[id]         = entry;
      phy_send(id, frame);
      id++;
    end
    phy_drain();
    record_enable = 1'b0;
    reader_stall = 1'b0;
    repeat (3000) @(posedge sys_clk);
    check(drop_count == 2, $sformatf("drop_count %0d after a second overflow", drop_count));
    expected.delete();
    record_enable = 1'b1;
    repeat (40) @(posedge sys_clk);
    send_expected(id++, 90, 1'b0, 0);
    phy_drain();
    wait_reader_idle();

    // Idle during a frame: the frame keeps the drops before it, and rx_stopped waits for its descriptor
    step("record_enable falls in mid-frame with drops pending");
    clear_counts();
    check(!rx_stopped, "rx_stopped low while recording");
    reader_stall = 1'b1;
    for (int i = 0; i < 10; i++) begin
      expected_t entry;
      make_frame(id, 1000, frame);
      entry.frame          = frame;
      entry.fcs_error      = 1'b0;
      entry.dropped_before = -1;
      expected[id]         = entry;
      phy_send(id, frame);
      id++;
    end
    phy_drain();
    reader_stall = 1'b0;
    repeat (3000) @(posedge sys_clk);
    check(drop_count == 2, $sformatf("drop_count %0d before the last frame", drop_count));
    expected.delete();
    send_expected(id++, 1500, 1'b0, 2);
    repeat (400) @(posedge rgmii_rxc);
    record_enable = 1'b0;
    repeat (40) @(posedge sys_clk);
    check(!rx_stopped, "rx_stopped low while a taken frame arrives");
    begin
      bit presented = 1'b0;
      int cycles    = 0;
      while (!rx_stopped && cycles < 20000) begin
        @(posedge sys_clk);
        presented |= rx_frame_valid;
        cycles++;
      end
      check(rx_stopped, "rx_stopped never rose after the last frame");
      check(presented, "rx_stopped rose before the last frame was presented");
    end
    wait_reader_idle();
    check(rx_stopped, "rx_stopped after the last frame");
    record_enable = 1'b1;
    repeat (40) @(posedge sys_clk);
    check(!rx_stopped, "rx_stopped low again once recording");

    // Clock loss in mid-frame with committed frames waiting
    step("clock loss in mid-frame");
    reader_stall = 1'b1;
    send_expected(id++, 400);
    send_expected(id++, 400);
    phy_drain();
    make_frame(id++, 800, frame);
    phy_send(id - 1, frame);
    repeat (300) @(posedge rgmii_rxc);
    begin
      realtime stopped_at;
      realtime restarted_at;
      rx_running = 1'b0;
      @(negedge rgmii_rxc);
      stopped_at = $realtime;
      phy_queue.delete();
      rgmii_rx_ctl = 1'b0;
      wait (port_in_reset);
      $display("%t hold set %0.1f ns after the last RXC edge", $realtime, $realtime - stopped_at + rx_half_period);
      check($realtime - stopped_at + rx_half_period > 960 && $realtime - stopped_at + rx_half_period < 1040,
            "hold set about 1 us after the last RXC edge");
      check(!link_up, "link down while held");
      reader_stall = 1'b0;
      wait_reader_idle();
      #1000;
      check(!rx_frame_valid, "cut frame never presented");
      check(rx_stopped, "rx_stopped while the port is held without a clock");
      rx_half_period = 3.9995;
      rx_running = 1'b1;
      @(posedge rgmii_rxc);
      restarted_at = $realtime;
      wait (!port_in_reset);
      $display("%t released %0.1f RXC cycles after the clock returned", $realtime,
               ($realtime - restarted_at) / (2 * rx_half_period));
      check(($realtime - restarted_at) / (2 * rx_half_period) >= 1000 &&
            ($realtime - restarted_at) / (2 * rx_half_period) < 1012, "released after 1,000 clean cycles");
      check(link_up, "link up after release");
      repeat (20) @(posedge sys_clk);
      check(!rx_stopped, "rx_stopped low once released while recording");
    end
    send_expected(id++, 500);
    send_expected(id++, 64);
    phy_drain();
    wait_reader_idle();

    // Receive at line rate with a minimal gap
    step("line rate with 12-byte gaps");
    for (int i = 0; i < 40; i++)
      send_expected(id++, 64 + (i * 37) % 200);
    phy_drain();
    wait_reader_idle();

    // Stamps at every phase of the low count, across a carry of time_now bit 40
    step("stamp phases across an epoch carry");
    record_enable = 1'b0;
    repeat (10) @(posedge sys_clk);
    #1;
    set_value = 64'd1_099_511_611_776;
    set_valid = 1'b1;
    @(posedge sys_clk);
    #1;
    set_valid     = 1'b0;
    record_enable = 1'b1;
    stamp_phases  = '0;
    for (int i = 0; i < 40; i++)
      phy_queue.push_back('0);
    for (int i = 0; i < 48; i++) begin
      send_expected(id++, 64);
      for (int j = 0; j < i % 17; j++)
        phy_queue.push_back('0);
    end
    phy_drain();
    wait_reader_idle();
    check(time_now[40], "time base passed the carry during the sweep");
    check(stamp_phases == '1, $sformatf("low stamp counts seen %b", stamp_phases));

    // Short receive clock pauses before a delimiter, restarting at every phase of the epoch
    // A pause delays one rising RXC edge, and the delimiter follows a two-byte preamble at restart edges 0 to 8.
    // The idle cycles ahead of each frame set the phase at which the clock restarts. The clock monitor sees a
    // toggle gap of the pause plus four RXC cycles, so 960 ns is about the longest pause that never sets the hold.
    step("receive clock pauses before a delimiter");
    pause_step = 1'b1;
    foreach (PAUSE_NS[q]) begin
      int misses_before;
      misses_before = failed;
      restart_phases = '0;
      for (int phase = 0; phase < 16; phase++)
        for (int edge_after = 0; edge_after <= 8; edge_after++) begin
          int start;
          int idle;
          phy_drain();
          @(posedge rgmii_rxc);
          start = int'(time_now[6:3]);
          idle  = 16 + ((phase - start - 3 + edge_after - PAUSE_NS[q] / 8) & 15);
          for (int i = 0; i < idle; i++)
            phy_queue.push_back('0);
          make_frame(id, 64, frame);
          begin
            expected_t entry;
            entry.frame          = frame;
            entry.fcs_error      = 1'b0;
            entry.dropped_before = 0;
            expected[id]         = entry;
          end
          restart_edge_of[id] = edge_after;
          phy_send(id, frame, -1, 2);
          phy_queue[idle + 2 - edge_after].pause = 16'(PAUSE_NS[q]);
          id++;
        end
      phy_drain();
      wait_reader_idle();
      $display("%t pause %0d ns: %0d misses, restart phases seen %b", $realtime, PAUSE_NS[q],
               failed - misses_before, restart_phases);
      check(restart_phases == '1, $sformatf("pause %0d ns restarted at every phase", PAUSE_NS[q]));
    end
    pause_step = 1'b0;
    check(!pause_hold, "no hold during the pauses");
    $display("stamp misses at restart edges 0 to 8: %0d %0d %0d %0d %0d %0d %0d %0d %0d", stamp_misses_at_edge[0],
             stamp_misses_at_edge[1], stamp_misses_at_edge[2], stamp_misses_at_edge[3], stamp_misses_at_edge[4],
             stamp_misses_at_edge[5], stamp_misses_at_edge[6], stamp_misses_at_edge[7], stamp_misses_at_edge[8]);

    // Reset of both sides in mid-traffic with committed frames unread
    step("sys_rst in mid-traffic");
    reader_stall = 1'b1;
    send_expected(id++, 300);
    phy_drain();
    make_frame(id++, 600, frame);
    phy_send(id - 1, frame);
    repeat (200) @(posedge rgmii_rxc);
    @(posedge sys_clk);
    #1 sys_rst = 1'b1;
    expected.delete();
    #1;
    check(!rx_frame_valid && !rx_data_valid && !tx_frame_ready && port_in_reset, "ready and valid low in sys_rst");
    repeat (20) @(posedge sys_clk);
    #1 sys_rst = 1'b0;
    reader_stall = 1'b0;
    phy_drain();
    repeat (500) @(posedge sys_clk);
    check(!rx_frame_valid && frames_count == 0 && runt_count == 0, "nothing stale after sys_rst");
    wait (!port_in_reset);
    send_expected(id++, 70);
    phy_drain();
    wait_reader_idle();
    check(frames_count == 1, $sformatf("frames_count %0d after sys_rst", frames_count));
    repeat (10) @(posedge sys_clk);

    // Transmit: on-time frames, back-to-back frames and a late frame
    step("transmit timing, gap and late frame");
    begin
      longint due;
      byte    frames[3][$];
      due = longint'(time_now) + 3000 + 3;
      make_frame(900, 64, frames[0]);
      make_frame(901, 100, frames[1]);
      make_frame(902, 65, frames[2]);
      tx_push(due, frames[0]);
      tx_push(due + 2000, frames[1]);
      tx_push(due + 2010, frames[2]);
      wait (tx_start_time.size() == 3);
      wait (tx_idle_cycles > 2);
      check(tx_start_time[0] - (due - 64) >= 0 && tx_start_time[0] - (due - 64) < 8,
            $sformatf("first preamble at %0d for due %0d", tx_start_time[0], due));
      check(tx_start_time[1] - (due + 2000 - 64) >= 0 && tx_start_time[1] - (due + 2000 - 64) < 8,
            $sformatf("second preamble at %0d for due %0d", tx_start_time[1], due + 2000));
      check(tx_gaps[1] >= 8 && tx_gaps[2] >= 8, $sformatf("gaps %0d and %0d cycles", tx_gaps[1], tx_gaps[2]));
      check(tx_gaps[2] == 8, $sformatf("back-to-back gap %0d cycles", tx_gaps[2]));
      check(late_count == 1, $sformatf("late_count %0d", late_count));
      check(sent_count == 3, $sformatf("sent_count %0d", sent_count));
      begin
        byte want[$];
        want = {8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'h55, 8'hD5};
        want = {want, frames[2]};
        check(tx_seen == want, "transmitted bytes of the last frame");
      end
      tx_push(0, frames[0]);
      wait (tx_start_time.size() == 4);
      wait (tx_idle_cycles > 2);
      check(late_count == 2 && sent_count == 4, $sformatf("frame due at 0 sent late: late_count %0d", late_count));
    end

    // Transmit across the wrap of the time base
    step("transmit across the time base wrap");
    begin
      longint due;
      byte    frame[$];
      record_enable = 1'b0;
      repeat (10) @(posedge sys_clk);
      #1;
      set_value = 64'hFFFF_FFFF_FFFF_F000;
      set_valid = 1'b1;
      @(posedge sys_clk);
      #1;
      set_valid = 1'b0;
      due = longint'(time_now) + 6000 + 5;
      make_frame(903, 64, frame);
      tx_push(due, frame);
      wait (tx_start_time.size() == 5);
      wait (tx_idle_cycles > 2);
      check(tx_start_time[4] - (due - 64) >= 0 && tx_start_time[4] - (due - 64) < 8,
            $sformatf("preamble at %0d for due %0d past the wrap", tx_start_time[4], due));
      check(late_count == 2 && sent_count == 5, $sformatf("on time past the wrap: late_count %0d", late_count));

      // Send at once a due time more than 2^63 ns ahead, which counts as past
      due = longint'(time_now) + 64'h8000_0000_0000_1000;
      tx_push(due, frame);
      wait (tx_start_time.size() == 6);
      wait (tx_idle_cycles > 2);
      check(late_count == 3 && sent_count == 6,
            $sformatf("due 2^63 + 4096 ns ahead sent late: late_count %0d", late_count));
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1);
    $finish;
  end

  initial begin
    #5ms;
    $display("time-out after 5 ms");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
