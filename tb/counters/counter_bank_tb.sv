// Counter bank testbench

// Scoreboard state is kept with blocking assignments in one clocked process, and the reset is sampled at the clock on
// purpose. Signals driven into the design use nonblocking assignments.
/* verilator lint_off BLKSEQ */
/* verilator lint_off SYNCASYNCNET */

module counter_bank_tb;

  import recorder_pkg::*;

  // Result line and exit status
  import "DPI-C" function void tb_exit(input int passed, input int failed);

  localparam int PORT_COUNTERS    = PORTS * PORT_EVENTS;
  localparam int CHANNEL_KINDS    = 7;
  localparam int COUNTERS         = PORT_COUNTERS + CHANNELS * CHANNEL_KINDS;
  localparam int PORT_SPACING     = 16;
  localparam int CHANNEL_SPACING  = 4;
  localparam int SAME_CHANNEL_SPACING = 256;
  localparam int RESPONSE_LIMIT   = 2000;
  localparam longint WRAP         = 64'd1 << 32;

  // Channel counter kinds, in register order
  localparam int KIND_PROGRAMS = 0, KIND_FAILS = 1, KIND_ERASES = 2, KIND_READS = 3, KIND_UNCORRECTABLE = 4,
                 KIND_CORRECTED = 5, KIND_RESETS = 6;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic [PORT_EVENTS-1:0] port_events [PORTS];
  logic                   channel_count_valid = 1'b0;
  channel_count_t         channel_count = '0;
  logic                   counters_clear = 1'b0;
  logic                   replay_counters_clear = 1'b0;
  logic                   read_valid = 1'b0;
  logic                   read_ready;
  logic [15:0]            read_address = '0;
  logic                   read_data_valid;
  logic [31:0]            read_data;

  initial
    foreach (port_events[n])
      port_events[n] = '0;

  counter_bank dut (
    .sys_clk               (clk),
    .sys_rst               (rst),
    .port_events           (port_events),
    .channel_count_valid   (channel_count_valid),
    .channel_count         (channel_count),
    .counters_clear        (counters_clear),
    .replay_counters_clear (replay_counters_clear),
    .read_valid            (read_valid),
    .read_ready            (read_ready),
    .read_address          (read_address),
    .read_data_valid       (read_data_valid),
    .read_data             (read_data)
  );

  always #4 clk = ~clk;

  // Visibility bound of a read, 512 cycles unless +visible_cycles=N asks for a tighter one
  int visible_cycles = 512;

  // Results
  int passed = 0;
  int failed = 0;
  int reported_failures = 0;

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported_failures < 40)
        $display("FAIL %s", what);
      else if (reported_failures == 40)
        $display("FAIL ... further failures not shown");
      reported_failures++;
    end
  endfunction

  // Counter naming and addresses
  function automatic logic [15:0] counter_address(int index);
    if (index < PORT_COUNTERS)
      return 16'(16'h0100 + 16'h20 * (index / PORT_EVENTS) + 4 * (index % PORT_EVENTS));
    return 16'(16'h0200 + 16'h20 * ((index - PORT_COUNTERS) / CHANNEL_KINDS) + 4 * ((index - PORT_COUNTERS) % CHANNEL_KINDS));
  endfunction

  function automatic string counter_name(int index);
    string port_names [PORT_EVENTS] = '{"PORT_FRAMES", "PORT_FCS_ERRORS", "PORT_RUNTS", "PORT_DROPS", "PORT_SENT",
                                         "PORT_LATE"};
    string channel_names [CHANNEL_KINDS] = '{"CHANNEL_PROGRAMS", "CHANNEL_FAILS", "CHANNEL_ERASES", "CHANNEL_READS",
                                              "CHANNEL_UNCORR", "CHANNEL_CORRECTED", "CHANNEL_RESETS"};
    if (index < PORT_COUNTERS)
      return $sformatf("%s(%0d)", port_names[index % PORT_EVENTS], index / PORT_EVENTS);
    return $sformatf("%s(%0d)", channel_names[(index - PORT_COUNTERS) % CHANNEL_KINDS],
                     (index - PORT_COUNTERS) / CHANNEL_KINDS);
  endfunction

  // PORT_SENT and PORT_LATE follow the replay clear, every other counter the record clear
  function automatic int clear_group(int index);
    if (index < PORT_COUNTERS && index % PORT_EVENTS >= EVENT_SENT)
      return 1;
    return 0;
  endfunction

  // Scoreboard: running totals, recent history and clear points
  longint cycle = 0;
  longint total [COUNTERS];

  // Totals after each recent event cycle of every counter, in a ring of HISTORY_ENTRIES
  localparam int HISTORY_ENTRIES = 1024;
  longint history_cycle [COUNTERS][HISTORY_ENTRIES];
  longint history_total [COUNTERS][HISTORY_ENTRIES];
  int     history_next [COUNTERS];
  int     history_fill [COUNTERS];

  initial
    foreach (total[i]) begin
      total[i] = 0;
      history_cycle[i][0] = -1;
      history_total[i][0] = 0;
      history_next[i] = 1;
      history_fill[i] = 1;
    end

  // Total of counter index over every event up to and including cycle when, or -1 when that is too far back
  function automatic longint total_at(int index, longint when);
    int slot = history_next[index];
    for (int j = 0; j < history_fill[index]; j++) begin
      slot = slot == 0 ? HISTORY_ENTRIES - 1 : slot - 1;
      if (history_cycle[index][slot] <= when)
        return history_total[index][slot];
    end
    return -1;
  endfunction

  function automatic void add_event(int index, longint amount);
    int last = history_next[index] == 0 ? HISTORY_ENTRIES - 1 : history_next[index] - 1;
    if (amount == 0)
      return;
    total[index] += amount;
    if (history_cycle[index][last] == cycle) begin
      history_total[index][last] = total[index];
    end else begin
      history_cycle[index][history_next[index]] = cycle;
      history_total[index][history_next[index]] = total[index];
      history_next[index] = (history_next[index] + 1) % HISTORY_ENTRIES;
      if (history_fill[index] < HISTORY_ENTRIES)
        history_fill[index]++;
    end
  endfunction

  // Clears and resets, oldest first, with every total just before and just after the events of their cycle
  int     clear_groups [$];
  longint clear_cycles [$];
  longint clear_before [$];
  longint clear_after [$];

  // Record a clear of one group in this cycle; events of this cycle are already in the totals
  longint cycle_start_total [COUNTERS];

  function automatic void add_clear(int group);
    clear_groups.push_back(group);
    clear_cycles.push_back(cycle);
    for (int i = 0; i < COUNTERS; i++) begin
      clear_before.push_back(cycle_start_total[i]);
      clear_after.push_back(total[i]);
    end
  endfunction

  // Start both groups afresh after a reset whose last cycle is at
  function automatic void add_reset_clear(longint at);
    clear_groups.push_back(2);
    clear_cycles.push_back(at);
    for (int i = 0; i < COUNTERS; i++) begin
      clear_before.push_back(total[i]);
      clear_after.push_back(total[i]);
    end
  endfunction

  // Bounds on what a read of counter index taken in cycle taken and answered in cycle answered may show
  // The epoch starts at the last clear before the read was taken. A clear in the very cycle of the read may or may not
  // be seen, so both epochs are allowed then.
  function automatic bit value_allowed(int index, longint taken, longint answered, logic [31:0] value,
                                       output string bounds);
    int group = clear_group(index);
    bit ok = 1'b0;
    bounds = "";
    for (int k = clear_cycles.size() - 1; k >= 0; k--) begin
      longint at = clear_cycles[k];
      longint seen_floor;
      longint lower;
      longint upper;
      longint window;
      logic [31:0] above;
      if (at > taken || (clear_groups[k] != group && clear_groups[k] != 2))
        continue;
      window = taken - visible_cycles;
      if (window <= at) begin
        lower = 0;
      end else begin
        seen_floor = total_at(index, window);
        if (seen_floor < 0) begin
          bounds = $sformatf("history too short for cycle %0d", window);
          return 1'b0;
        end
        lower = seen_floor - clear_after[k * COUNTERS + index];
      end
      upper = total_at(index, answered) - clear_before[k * COUNTERS + index];
      if (bounds != "")
        bounds = {bounds, " or "};
      bounds = {bounds, $sformatf("[%0d, %0d] since the clear in cycle %0d", lower, upper, at)};
      above = value - 32'(lower);
      if (upper >= lower && longint'(above) <= upper - lower)
        ok = 1'b1;
      if (at < taken)
        break;
    end
    return ok;
  endfunction

  // Stimulus settings
  int  port_percent = 0;
  int  channel_percent = 0;
  int  read_percent = 0;
  bit  aligned_ports = 1'b0;
  bit  channel_max = 1'b0;
  bit  wrap_drive = 1'b0;
  longint wrap_until = -1;
  event wrap_reached;
  int  clear_spacing = 0;
  longint port_last [PORTS][PORT_EVENTS];
  longint channel_last [CHANNELS];
  longint channel_any_last = -1000;
  longint next_clear = 0;
  bit  corrupt_expected = 1'b0;
  bit  trace_reads = 1'b0;
  bit  record_clear_request = 1'b0;

  initial begin
    foreach (port_last[n, k])
      port_last[n][k] = -1000;
    foreach (channel_last[c])
      channel_last[c] = -1000;
  end

  // Reads in flight
  int     read_index = 0;
  int     pending_index [$];
  longint pending_taken [$];
  longint reads_checked = 0;
  longint read_fixed = -1;
  longint first_after_reset = -1;
  longint release_cycle = 0;
  bit     reset_violation = 1'b0;
  int     clears_seen = 0;
  int     clears_with_events = 0;

  // Events, clears and reads, one cycle at a time
  always @(posedge clk) begin
    // Drive the wrap run with as little work per cycle as possible
    if (wrap_drive && !rst) begin
      if (channel_count_valid)
        add_wrap_increment(int'(channel_count.channel));
      channel_count_valid <= (cycle + 1) % 32 == 0;
      channel_count <= '{channel: 3'(((cycle + 1) / 32) % CHANNELS), programs: 2'd2, fails: 1'b1, erases: 1'b1,
                         reads: 1'b1, uncorrectable: 5'd16, corrected: 10'd1023, resets: 1'b1};
      cycle++;
      if (cycle == wrap_until)
        -> wrap_reached;
    end else begin
      main_cycle();
    end
  end

  function automatic void add_wrap_increment(int channel);
    int base = PORT_COUNTERS + channel * CHANNEL_KINDS;
    int amounts [CHANNEL_KINDS] = '{2, 1, 1, 1, 16, 1023, 1};
    for (int k = 0; k < CHANNEL_KINDS; k++)
      add_event(base + k, longint'(amounts[k]));
  endfunction

  task automatic main_cycle();
    foreach (total[i])
      cycle_start_total[i] = total[i];

    // Count what the design saw in this cycle
    if (!rst) begin
      for (int n = 0; n < PORTS; n++)
        for (int k = 0; k < PORT_EVENTS; k++)
          if (port_events[n][k])
            add_event(n * PORT_EVENTS + k, 1);
      if (channel_count_valid) begin
        automatic int base = PORT_COUNTERS + int'(channel_count.channel) * CHANNEL_KINDS;
        add_event(base + KIND_PROGRAMS, longint'(channel_count.programs));
        add_event(base + KIND_FAILS, longint'(channel_count.fails));
        add_event(base + KIND_ERASES, longint'(channel_count.erases));
        add_event(base + KIND_READS, longint'(channel_count.reads));
        add_event(base + KIND_UNCORRECTABLE, longint'(channel_count.uncorrectable));
        add_event(base + KIND_CORRECTED, longint'(channel_count.corrected));
        add_event(base + KIND_RESETS, longint'(channel_count.resets));
      end
      if (counters_clear)
        add_clear(0);
      if (replay_counters_clear)
        add_clear(1);
      if (counters_clear || replay_counters_clear) begin
        clears_seen++;
        foreach (total[i])
          if (total[i] != cycle_start_total[i] && (clear_group(i) == 0 ? counters_clear : replay_counters_clear)) begin
            clears_with_events++;
            break;
          end
      end
    end

    // Reads taken and answered
    if (rst) begin
      if (read_ready || read_data_valid)
        reset_violation = 1'b1;
    end else begin
      if (read_valid && read_ready) begin
        pending_index.push_back(read_index);
        pending_taken.push_back(cycle);
        if (first_after_reset < 0)
          first_after_reset = cycle;
      end
      if (read_data_valid) begin
        if (pending_index.size() == 0) begin
          check(1'b0, $sformatf("read data 0x%08h in cycle %0d with no read outstanding", read_data, cycle));
        end else begin
          automatic int     index = pending_index.pop_front();
          automatic longint taken = pending_taken.pop_front();
          automatic string  bounds;
          automatic logic [31:0] value = read_data;
          automatic bit     allowed;
          if (corrupt_expected && reads_checked == 1000) begin
            value += 32'h8000_0000;
            $display("corrupting the value of read %0d on purpose", reads_checked);
          end
          allowed = value_allowed(index, taken, cycle, value, bounds);
          if (trace_reads)
            $display("read %s = %0d taken %0d answered %0d allowed %s total now %0d, at -520 %0d, at -512 %0d",
                     counter_name(index), value, taken, cycle, bounds, total[index], total_at(index, taken - 520),
                     total_at(index, taken - 512));
          check(allowed,
                $sformatf("%s read %0d (0x%08h), taken in cycle %0d, answered in %0d, allowed %s", counter_name(index),
                          value, value, taken, cycle, bounds));
          reads_checked++;
        end
      end
      if (pending_taken.size() > 0 && cycle - pending_taken[0] == RESPONSE_LIMIT)
        check(1'b0,
              $sformatf("read of %s taken in cycle %0d unanswered after %0d cycles", counter_name(pending_index[0]),
                        pending_taken[0], RESPONSE_LIMIT));
    end

    // Port events: each bit at most once in 16 cycles
    for (int n = 0; n < PORTS; n++) begin
      automatic logic [PORT_EVENTS-1:0] bits = '0;
      for (int k = 0; k < PORT_EVENTS; k++)
        if (cycle + 1 - port_last[n][k] >= PORT_SPACING &&
            (aligned_ports ? (cycle + 1) % PORT_SPACING == 0 : $urandom_range(99) < port_percent)) begin
          if (port_percent > 0) begin
            bits[k] = 1'b1;
            port_last[n][k] = cycle + 1;
          end
        end
      port_events[n] <= bits;
    end

    // Channel increments: at most once in 4 cycles, once per channel in 256
    begin
      automatic logic [$bits(channel_count_t)-1:0] noise = $bits(channel_count_t)'($urandom);
      automatic channel_count_t next = noise;
      automatic int             candidates [$];
      automatic bit             raise = 1'b0;
      for (int c = 0; c < CHANNELS; c++)
        if (cycle + 1 - channel_last[c] >= SAME_CHANNEL_SPACING)
          candidates.push_back(c);
      if (cycle + 1 - channel_any_last >= CHANNEL_SPACING && candidates.size() > 0 &&
                   $urandom_range(99) < channel_percent) begin
        next.channel = 3'(candidates[$urandom_range(candidates.size() - 1)]);
        if (channel_max) begin
          next.programs = 2'd2;
          next.fails = 1'b1;
          next.erases = 1'b1;
          next.reads = 1'b1;
          next.uncorrectable = 5'd16;
          next.corrected = 10'd1023;
          next.resets = 1'b1;
        end else begin
          next.programs = 2'($urandom_range(2));
          next.uncorrectable = 5'($urandom_range(16));
          next.corrected = 10'($urandom_range(1023));
        end
        raise = 1'b1;
      end
      if (raise) begin
        channel_last[next.channel] = cycle + 1;
        channel_any_last = cycle + 1;
      end
      channel_count_valid <= raise;
      if (raise || $urandom_range(1) == 1)
        channel_count <= next;
    end

    // Clears in mid-traffic, with events in the clear cycle
    counters_clear <= 1'b0;
    replay_counters_clear <= 1'b0;
    if (record_clear_request) begin
      counters_clear <= 1'b1;
      record_clear_request = 1'b0;
    end else if (clear_spacing > 0 && cycle + 1 >= next_clear) begin
      automatic int pick = $urandom_range(2);
      counters_clear <= pick != 1;
      replay_counters_clear <= pick != 0;
      next_clear = cycle + 1 + longint'($urandom_range(clear_spacing, 1));
    end

    // Reads at random times, held until taken
    if (!(read_valid && !read_ready && !rst)) begin
      if (read_fixed >= 0 || $urandom_range(99) < read_percent) begin
        read_index = read_fixed >= 0 ? int'(read_fixed) : $urandom_range(COUNTERS - 1);
        read_valid <= 1'b1;
        read_address <= counter_address(read_index);
      end else begin
        read_valid <= 1'b0;
        read_address <= 16'($urandom);
      end
    end

    cycle++;
  endtask

  // Stop traffic, wait past the visibility bound and compare every counter exactly
  task automatic quiet_sweep(string phase);
    int saved_read_percent = read_percent;
    port_percent = 0;
    channel_percent = 0;
    clear_spacing = 0;
    wrap_drive = 1'b0;
    read_percent = 0;
    repeat (visible_cycles + 8) @(posedge clk);
    for (int i = 0; i < COUNTERS; i++) begin
      read_fixed = i;
      @(posedge clk);
      while (!(read_valid && read_ready))
        @(posedge clk);
      read_fixed = -1;
      @(posedge clk);
      while (pending_index.size() > 0)
        @(posedge clk);
    end
    read_percent = saved_read_percent;
    $display("%s: every counter read exactly after %0d quiet cycles, %0d reads checked so far, %0d passed, %0d failed",
             phase, visible_cycles + 8, reads_checked, passed, failed);
    $fflush();
  endtask

  task automatic run_cycles(string phase, longint cycles);
    longint start = reads_checked;
    repeat (cycles) @(posedge clk);
    $display("%s: %0d cycles, %0d reads checked, %0d passed, %0d failed", phase, cycles, reads_checked - start, passed,
             failed);
    $fflush();
  endtask

  // Reset asserted between edges and released just after one, as the reset synchronizer does
  task automatic reset_pulse(string phase, int cycles);
    @(posedge clk);
    #3 rst = 1'b1;
    #1 check(!read_ready && !read_data_valid, $sformatf("%s: read_ready and read_data_valid low once reset asserts",
                                                        phase));
    pending_index.delete();
    pending_taken.delete();
    reset_violation = 1'b0;
    repeat (cycles) @(posedge clk);

    // Present a read from inside the reset so that it is there in the first cycle after
    read_fixed = 0;
    @(posedge clk);
    #1 rst = 1'b0;
    check(!reset_violation, $sformatf("%s: read_ready and read_data_valid held low through reset", phase));

    // The cycle in which reset went low counts as a clear of both groups
    first_after_reset = -1;
    release_cycle = cycle;
    add_reset_clear(cycle - 1);
    @(posedge clk);
    while (first_after_reset < 0)
      @(posedge clk);
    read_fixed = -1;
    $display("%s: first read after reset taken in cycle %0d after the release (0 is the first cycle)", phase,
             first_after_reset - release_cycle);
  endtask

  longint wrap_increments = 0;
  int     seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("wrap_increments=%d", wrap_increments));
    void'($value$plusargs("visible_cycles=%d", visible_cycles));
    corrupt_expected = $test$plusargs("corrupt_expected");
    trace_reads = $test$plusargs("trace_reads");
    void'($urandom(seed));
    $display("counter_bank_tb: seed %0d, reads must show every event raised %0d cycles before they are taken", seed,
             visible_cycles);

    // Power-up: a read presented from inside reset, events from the first cycle
    read_percent = 30;
    port_percent = 30;
    channel_percent = 30;
    repeat (5) @(posedge clk);
    read_fixed = 0;
    @(posedge clk);
    #1 rst = 1'b0;
    check(!reset_violation, "power-up: read_ready and read_data_valid held low through reset");
    release_cycle = cycle;
    add_reset_clear(cycle - 1);
    @(posedge clk);
    while (first_after_reset < 0)
      @(posedge clk);
    read_fixed = -1;
    $display("power-up: first read after reset taken in cycle %0d after the release (0 is the first cycle)",
             first_after_reset - release_cycle);
    run_cycles("power-up", 3000);

    // Every port bit and every channel at its maximum rate
    port_percent = 100;
    channel_percent = 100;
    channel_max = 1'b1;
    read_percent = 100;
    run_cycles("maximum rates, random phases, back-to-back reads", 60000);
    aligned_ports = 1'b1;
    run_cycles("maximum rates, all port bits in one cycle", 30000);
    aligned_ports = 1'b0;
    channel_max = 1'b0;
    quiet_sweep("maximum rates");

    // Below the maximum rates, reads at random times
    port_percent = 8;
    channel_percent = 20;
    read_percent = 5;
    run_cycles("random rates", 60000);
    quiet_sweep("random rates");

    // Clears in mid-traffic
    port_percent = 100;
    channel_percent = 100;
    read_percent = 60;
    clear_spacing = 3000;
    run_cycles("clears every 1 to 3,000 cycles at maximum rates", 60000);
    clear_spacing = 40;
    run_cycles("clears every 1 to 40 cycles at maximum rates", 10000);
    clear_spacing = 0;
    $display("clears: %0d cycles with a clear, %0d of them with events of the cleared counters", clears_seen,
             clears_with_events);
    check(clears_with_events > 0, "no clear met an event of its counters in the same cycle");
    quiet_sweep("clears");

    // Reset in mid-traffic, then a read in the first cycle after it
    port_percent = 60;
    channel_percent = 60;
    read_percent = 50;
    for (int r = 0; r < 6; r++) begin
      run_cycles($sformatf("traffic before reset %0d", r), 200 + $urandom_range(3000));
      reset_pulse($sformatf("reset %0d", r), 1 + r % 3);
    end
    run_cycles("traffic after the resets", 5000);
    quiet_sweep("resets");

    // 32-bit wrap of the channel counters by their largest increments
    if (wrap_increments > 0) begin
      read_percent = 0;
      record_clear_request = 1'b1;
      repeat (RESPONSE_LIMIT) @(posedge clk);
      wrap_drive = 1'b1;
      $display("wrap: %0d increments of 1,023 bits on every channel", wrap_increments);
      for (longint i = 0; i < wrap_increments; i += 200000) begin
        wrap_until = cycle + 256 * ((wrap_increments - i) < 200000 ? (wrap_increments - i) : 200000);
        @(wrap_reached);
        $display("wrap: CHANNEL_CORRECTED(0) at %0d", total[PORT_COUNTERS + KIND_CORRECTED]);
        $fflush();
      end
      quiet_sweep("wrap");
      check(total[PORT_COUNTERS + KIND_CORRECTED] >= WRAP,
            $sformatf("wrap: CHANNEL_CORRECTED(0) reached only %0d", total[PORT_COUNTERS + KIND_CORRECTED]));
    end else begin
      $display("wrap: not run (+wrap_increments=N)");
    end

    $display("%0d reads checked", reads_checked);
    tb_exit(passed, failed);
  end

endmodule
