// RGMII PHY model, 1000 Mb/s

`timescale 1ns / 1ps

module rgmii_phy_model #(
  parameter string NAME          = "phy",
  parameter int    SEED          = 1,
  parameter real   PERIOD        = 8.0,
  parameter real   START_PHASE   = 0.0,
  parameter real   DATA_VALID    = 1.2,
  parameter real   TX_SETUP      = 1.0,
  parameter real   TX_HOLD       = 1.0
) (
  output logic        rxc,
  output logic        rx_ctl,
  output logic [3:0]  rxd,

  input  logic        txc,
  input  logic        tx_ctl,
  input  logic [3:0]  txd,

  // Time base of the design, sampled at the SFD and at the first transmit nibble
  input  logic [63:0] time_probe
);

  // Receive clock settings, changed by the testbench at any time
  real ppm         = 0.0;
  real drift       = 0.0;     // ppm per microsecond, reversed at the limits
  real ppm_limit   = 100.0;
  real jitter      = 0.0;     // peak edge displacement, ns
  real period_base = PERIOD;
  bit  random_skew = 1'b0;    // data changes anywhere in its window instead of mid-way
  bit  running     = 1'b1;
  bit  drop_cut_frame = 1'b1;

  int unsigned random_state = SEED;

  function automatic real uniform(input real low, input real high);
    random_state = random_state * 1103515245 + 12345;
    return low + (high - low) * real'(random_state[30:8]) / real'(1 << 23);
  endfunction

  function automatic real period();
    return period_base / (1.0 + ppm * 1.0e-6);
  endfunction

  task automatic wait_until(input realtime when);
    if (when > $realtime)
      #(when - $realtime);
  endtask

  // Receive symbols, one per RXC cycle
  typedef struct packed {
    logic        dv;
    logic        er;
    logic        sfd;
    logic        first;
    logic        last;
    logic [7:0]  data;
    logic [31:0] frame;
  } symbol_t;

  symbol_t queue[$];
  symbol_t current;

  // Frames sent on the wire
  typedef struct {
    int      id;
    byte     data[$];
    bit      rx_error;
    realtime preamble_time;
    realtime sfd_time;
    longint  sfd_time_base;
    bit      sfd_seen;
    bit      completed;
    bit      cut;
  } sent_frame_t;

  sent_frame_t sent[$];
  int          sent_index[int];
  int          frames_cut;

  // Frame waiting for its SFD instant
  bit      timed_pending = 1'b0;
  realtime timed_sfd;
  symbol_t timed_symbols[$];

  realtime last_rise;
  realtime last_fall;
  longint  rise_count;
  event    rise_event;
  bit      sfd_next_rise = 1'b0;
  int      sfd_frame;

  function automatic symbol_t idle_symbol();
    symbol_t s = '0;
    return s;
  endfunction

  function automatic void enqueue_frame(input int id, input byte data[$], input int error_byte, input int gap,
                                        ref symbol_t target[$]);
    symbol_t s;
    for (int i = 0; i < 8; i++) begin
      s = '0;
      s.dv    = 1'b1;
      s.data  = (i == 7) ? 8'hD5 : 8'h55;
      s.sfd   = (i == 7);
      s.first = (i == 0);
      s.frame = 32'(sent.size());
      target.push_back(s);
    end
    foreach (data[i]) begin
      s = '0;
      s.dv    = 1'b1;
      s.er    = (i == error_byte);
      s.data  = data[i];
      s.last  = (i == data.size() - 1);
      s.frame = 32'(sent.size());
      target.push_back(s);
    end
    for (int i = 0; i < gap; i++)
      target.push_back(idle_symbol());
  endfunction

  function automatic void note_frame(input int id, input byte data[$], input bit rx_error);
    sent_frame_t f;
    f.id            = id;
    f.data          = data;
    f.rx_error      = rx_error;
    f.preamble_time = 0;
    f.sfd_time      = 0;
    f.sfd_time_base = 0;
    f.sfd_seen      = 1'b0;
    f.completed     = 1'b0;
    f.cut           = 1'b0;
    sent_index[id]  = sent.size();
    sent.push_back(f);
  endfunction

  // Queue a frame behind the ones already queued, followed by gap idle cycles
  task automatic send_frame(input int id, input byte data[$], input int gap = 12, input int error_byte = -1);
    symbol_t symbols[$];
    enqueue_frame(id, data, error_byte, gap, symbols);
    note_frame(id, data, error_byte >= 0);
    foreach (symbols[i])
      queue.push_back(symbols[i]);
  endtask

  // Start a frame so that its SFD is sampled at the first RXC rising edge at or after sfd_at
  task automatic send_frame_at(input int id, input byte data[$], input realtime sfd_at, input int gap = 12);
    while (timed_pending || queue.size() != 0)
      #(PERIOD);
    timed_symbols = {};
    enqueue_frame(id, data, -1, gap, timed_symbols);
    note_frame(id, data, 1'b0);
    timed_sfd     = sfd_at;
    timed_pending = 1'b1;
  endtask

  // Frame whose RX_DV stays high after its bytes, with RXC running, until release_hold
  bit  hold_on      = 1'b0;
  bit  hold_armed   = 1'b0;
  bit  hold_release = 1'b0;
  int  hold_gap;
  int  hold_index;
  int  hold_bytes;

  // Queue a frame and keep RX_DV high after its last byte, sending filler bytes, until release_hold
  // Frames queued during the hold follow its release. The filler bytes are added to the frame's data in sent.
  task automatic hold_frame(input int id, input byte data[$]);
    symbol_t symbols[$];
    enqueue_frame(id, data, -1, 0, symbols);
    note_frame(id, data, 1'b0);
    symbols[symbols.size() - 1].last = 1'b0;
    hold_index = sent.size() - 1;
    hold_bytes = 0;
    foreach (symbols[i])
      queue.push_back(symbols[i]);
    hold_armed = 1'b1;
  endtask

  // Let RX_DV fall after the filler byte in progress, followed by gap idle cycles
  task automatic release_hold(input int gap = 12);
    hold_gap     = gap;
    hold_release = 1'b1;
  endtask

  function automatic int queued_cycles();
    return queue.size() + (timed_pending ? timed_symbols.size() : 0);
  endfunction

  task automatic wait_idle();
    while (queued_cycles() != 0 || current.dv)
      @(rise_event);
  endtask

  // Stop RXC after its next falling edge, and start it again
  task automatic stop_clock();
    running = 1'b0;
  endtask

  task automatic start_clock();
    running = 1'b1;
  endtask

  // Drop what is left of the frame in progress when the clock stops
  function automatic void cut_current_frame();
    int index;
    if (!current.dv)
      return;
    index = int'(current.frame);
    if (index < sent.size() && !sent[index].completed) begin
      sent[index].cut = 1'b1;
      frames_cut++;
    end
    while (queue.size() != 0 && queue[0].dv && queue[0].frame == current.frame)
      void'(queue.pop_front());
    current = '0;
  endfunction

  function automatic symbol_t next_symbol(input realtime next_rise);
    symbol_t s;
    int      index;

    // Filler bytes of a held frame, then its end
    if (hold_on && hold_release) begin
      hold_on      = 1'b0;
      hold_release = 1'b0;
      sent[hold_index].completed = 1'b1;
      for (int i = 0; i < hold_gap; i++)
        queue.push_front(idle_symbol());
    end
    if (hold_on) begin
      s = '0;
      s.dv    = 1'b1;
      s.data  = 8'(8'hA7 + 8'(hold_bytes * 13));
      s.frame = 32'(hold_index);
      sent[hold_index].data.push_back(byte'(s.data));
      hold_bytes++;
      return s;
    end
    if (queue.size() == 0 && timed_pending && next_rise + 7.0 * period() >= timed_sfd - 0.001) begin
      queue         = timed_symbols;
      timed_symbols = {};
      timed_pending = 1'b0;
    end
    s = (queue.size() != 0) ? queue.pop_front() : idle_symbol();
    index = int'(s.frame);
    if (s.dv && s.first && index < sent.size())
      sent[index].preamble_time = next_rise;
    if (s.dv && s.last && index < sent.size())
      sent[index].completed = 1'b1;
    if (hold_armed && s.dv && index == hold_index && (queue.size() == 0 || queue[0].frame != s.frame)) begin
      hold_armed = 1'b0;
      hold_on    = 1'b1;
    end
    return s;
  endfunction

  // Receive clock and data
  // Data for an edge is valid DATA_VALID before and after it, as from a PHY with its receive delay on.
  initial begin
    realtime rise_ideal;
    realtime fall_ideal;
    realtime change;
    realtime edge_time;
    bit      stopped;

    rxc     = 1'b0;
    rx_ctl  = 1'b0;
    rxd     = 4'h0;
    current = '0;
    random_state = SEED * 7919 + 17;
    rise_ideal = START_PHASE + 2.0;
    stopped = 1'b0;

    forever begin
      if (!running) begin
        if (drop_cut_frame)
          cut_current_frame();
        rx_ctl = 1'b0;
        stopped = 1'b1;
        wait (running);
        rise_ideal = $realtime + period() / 2.0;
      end

      // Low nibble of this cycle, a quarter period before the rising edge
      change = rise_ideal - period() / 4.0;
      if (random_skew)
        change = uniform(rise_ideal - period() / 2.0 + DATA_VALID, rise_ideal - DATA_VALID);
      wait_until(change);
      current = next_symbol(rise_ideal);
      rxd     = current.data[3:0];
      rx_ctl  = current.dv;
      if (current.sfd) begin
        sfd_next_rise = 1'b1;
        sfd_frame     = int'(current.frame);
      end

      // Rising edge
      edge_time = rise_ideal + uniform(-jitter, jitter);
      wait_until(edge_time - 0.001);
      if (sfd_next_rise && sfd_frame < sent.size())
        sent[sfd_frame].sfd_time_base = longint'(time_probe);
      wait_until(edge_time);
      rxc = 1'b1;
      last_rise = $realtime;
      rise_count++;
      if (sfd_next_rise) begin
        if (sfd_frame < sent.size()) begin
          sent[sfd_frame].sfd_time = $realtime;
          sent[sfd_frame].sfd_seen = 1'b1;
        end
        sfd_next_rise = 1'b0;
      end
      -> rise_event;

      // High nibble, then the falling edge
      fall_ideal = rise_ideal + period() / 2.0;
      change = rise_ideal + period() / 4.0;
      if (random_skew)
        change = uniform(rise_ideal + DATA_VALID, fall_ideal - DATA_VALID);
      wait_until(change);
      rxd    = current.data[7:4];
      rx_ctl = current.dv ^ current.er;
      wait_until(fall_ideal + uniform(-jitter, jitter));
      rxc = 1'b0;
      last_fall = $realtime;

      // Drift the frequency within its limits
      ppm = ppm + drift * period() * 1.0e-3;
      if (ppm > ppm_limit) begin
        ppm   = ppm_limit;
        drift = -drift;
      end else if (ppm < -ppm_limit) begin
        ppm   = -ppm_limit;
        drift = -drift;
      end
      rise_ideal = fall_ideal + period() / 2.0;
    end
  end

  // Transmit receiver
  typedef struct {
    byte     data[$];
    realtime start_time;
    longint  start_time_base;
    int      gap_before;
    bit      preamble_ok;
    bit      tx_error;
  } received_frame_t;

  received_frame_t received[$];
  int      tx_timing_errors;
  int      tx_gap_errors;
  int      tx_preamble_errors;
  int      tx_min_gap = 8;
  realtime last_txc_edge;
  realtime last_tx_change;
  longint  probe_before_txc;

  bit      tx_active = 1'b0;
  int      tx_gap = 1000;
  byte     tx_bytes[$];
  realtime tx_start;
  longint  tx_start_base;
  bit      tx_er_seen;
  logic [3:0] tx_low;
  logic       tx_en_rise;

  // Setup and hold at the PHY pins
  always @(tx_ctl or txd) begin
    if ($realtime - last_txc_edge < TX_HOLD && $realtime > 100.0) begin
      tx_timing_errors++;
      if (tx_timing_errors <= 5)
        $display("%t %s: ERROR transmit hold %0.3f ns after TXC", $realtime, NAME, $realtime - last_txc_edge);
    end
    last_tx_change = $realtime;
  end

  always @(posedge txc) begin
    if ($realtime - last_tx_change < TX_SETUP && $realtime > 100.0) begin
      tx_timing_errors++;
      if (tx_timing_errors <= 5)
        $display("%t %s: ERROR transmit setup %0.3f ns before TXC", $realtime, NAME, $realtime - last_tx_change);
    end
    last_txc_edge = $realtime;
    tx_low        = txd;
    tx_en_rise    = tx_ctl;
    if (tx_ctl && !tx_active) begin
      tx_active     = 1'b1;
      tx_bytes      = {};
      tx_start      = $realtime;
      tx_start_base = longint'(time_probe);
      tx_er_seen    = 1'b0;
    end
  end

  always @(negedge txc) begin
    byte value;
    if ($realtime - last_tx_change < TX_SETUP && $realtime > 100.0) begin
      tx_timing_errors++;
      if (tx_timing_errors <= 5)
        $display("%t %s: ERROR transmit setup %0.3f ns before TXC fall", $realtime, NAME,
                 $realtime - last_tx_change);
    end
    last_txc_edge = $realtime;
    value = byte'({txd, tx_low});
    if (tx_en_rise && (tx_ctl ^ tx_en_rise))
      tx_er_seen = 1'b1;
    if (tx_en_rise) begin
      tx_bytes.push_back(value);
    end else if (tx_active) begin
      received_frame_t f;
      int sfd_at;
      tx_active = 1'b0;
      f.start_time      = tx_start;
      f.start_time_base = tx_start_base;
      f.gap_before      = tx_gap;
      f.tx_error        = tx_er_seen;
      sfd_at = -1;
      foreach (tx_bytes[i])
        if (sfd_at < 0 && tx_bytes[i] != 8'h55)
          sfd_at = i;
      f.preamble_ok = (sfd_at == 7) && (tx_bytes[7] == 8'hD5);
      if (!f.preamble_ok) begin
        tx_preamble_errors++;
        $display("%t %s: ERROR transmitted frame without 7 preamble bytes and SFD", $realtime, NAME);
      end
      if (tx_gap < tx_min_gap && received.size() != 0) begin
        tx_gap_errors++;
        $display("%t %s: ERROR inter-frame gap of %0d bytes", $realtime, NAME, tx_gap);
      end
      f.data = {};
      for (int i = (sfd_at < 0 ? tx_bytes.size() : sfd_at + 1); i < tx_bytes.size(); i++)
        f.data.push_back(tx_bytes[i]);
      received.push_back(f);
      tx_gap = 1;
    end else if (tx_gap < 1000000) begin
      tx_gap++;
    end
  end

endmodule
