// Bridge self-check testbench

`timescale 1ns / 1ps

module bridge_selfcheck_tb
  import recorder_pkg::*;
#(
  parameter bit USB_CLOCK_PLL = 1'b1,
  parameter bit SHORT         = 1'b0
);


  // Clocks
  logic sys_clk = 1'b0;
  logic usb_clk = 1'b0;
  logic usb_clock_running = 1'b1;
  logic sys_rst = 1'b1;

  always #4 sys_clk = !sys_clk;

  always begin
    if (usb_clock_running) begin
      usb_clk = 1'b1;
      #8.333;
      usb_clk = 1'b0;
      #8.334;
    end else begin
      usb_clk = 1'b0;
      #16.667;
    end
  end

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("%t FAIL: %s", $realtime, message);
    end
  endtask

  // Host chip model
  tri   [7:0] usb_data;
  logic       usb_rxf_n = 1'b1;
  logic       usb_txe_n = 1'b1;
  logic       usb_rd_n;
  logic       usb_wr_n;
  logic       usb_oe_n;
  logic       usb_siwu_n;
  logic [7:0] host_byte = '0;

  byte unsigned host_out [$];
  byte unsigned host_in [$];
  int           expected [$];
  int           host_buffer = 0;
  int           txe_stall_percent = 0;
  int           rxf_gap_percent = 0;
  int           siwu_pulses = 0;
  int           responses_checked = 0;
  int           mismatches = 0;
  int           protocol_errors = 0;
  longint       bytes_expected_total = 0;
  longint       bytes_received_total = 0;
  longint       page_ends [$];
  logic         oe_last = 1'b1;

  assign usb_data = !usb_oe_n ? host_byte : 8'hzz;

  always @(posedge usb_clk) begin
    automatic logic rd_n   = usb_rd_n;
    automatic logic wr_n   = usb_wr_n;
    automatic logic oe_n   = usb_oe_n;
    automatic logic siwu_n = usb_siwu_n;
    automatic logic [7:0] data = usb_data;

    // Check the strobe rules
    if (!rd_n && oe_last) begin
      protocol_errors++;
      $display("%t FAIL: RD# low without OE# low in the cycle before", $realtime);
    end
    if (!oe_n && dut.port.drive) begin
      protocol_errors++;
      $display("%t FAIL: bridge drives the bus while OE# is low", $realtime);
    end
    if (!wr_n && !oe_n) begin
      protocol_errors++;
      $display("%t FAIL: WR# and OE# low together", $realtime);
    end
    oe_last = oe_n;

    // Move bytes at this edge
    if (!usb_rxf_n && !rd_n && !oe_n)
      void'(host_out.pop_front());
    if (!usb_txe_n && !wr_n) begin
      host_in.push_back(data);
      host_buffer++;
      bytes_received_total++;
    end
    if (!siwu_n)
      siwu_pulses++;

    // Drain the host chip's buffer towards the host
    if (host_buffer > 0 && $urandom_range(99) < 60)
      host_buffer = host_buffer > 8 ? host_buffer - 8 : 0;

    // Present the next state after the host chip's output delay
    #3;
    usb_rxf_n = host_out.size() == 0 || $urandom_range(99) < rxf_gap_percent;
    host_byte = host_out.size() != 0 ? host_out[0] : 8'h00;
    usb_txe_n = host_buffer >= 64 || $urandom_range(99) < txe_stall_percent;
  end

  // The engine writes the send FIFO on its own room flag, and the receive side on RD# room, so neither FIFO may
  // ever refuse a byte
  always @(posedge sys_clk)
    if (dut.response_valid && !dut.response_ready) begin
      protocol_errors++;
      $display("%t FAIL: send FIFO refused a byte", $realtime);
    end

  always @(posedge dut.bridge_clk)
    if (dut.receive_valid && !dut.receive_fifo.write_ready) begin
      protocol_errors++;
      $display("%t FAIL: receive FIFO refused a byte", $realtime);
    end

  // Compare the response stream with the expected bytes
  always @(posedge usb_clk) begin
    while (host_in.size() != 0) begin
      automatic byte unsigned got = host_in.pop_front();
      if (expected.size() == 0) begin
        mismatches++;
        $display("%t FAIL: unexpected response byte %02x", $realtime, got);
      end else begin
        automatic int want = expected.pop_front();
        if (want >= 0 && got != byte'(want)) begin
          mismatches++;
          if (mismatches < 10)
            $display("%t FAIL: response byte %02x, expected %02x", $realtime, got, want);
        end
      end
    end
  end

  // Device under test
  logic        register_request_valid;
  logic        register_request_ready;
  logic        register_request_write;
  logic [15:0] register_request_address;
  logic [31:0] register_request_data;
  logic        register_response_valid;
  logic [31:0] register_response_data;
  logic        register_response_refused;
  logic [31:0] offload_page;
  logic        offload_page_request;
  logic        offload_page_present;
  logic [11:0] offload_page_slot;
  logic        offload_page_consumed;
  logic        ring_request_valid;
  logic        ring_request_ready;
  logic        ring_request_write;
  logic [17:0] ring_request_burst;
  logic        ring_write_valid;
  logic [31:0] ring_write_data;
  logic        ring_read_valid;
  logic        ring_read_ready;
  logic [31:0] ring_read_data;
  logic        ring_read_last;
  logic        usb_clk_present;
  logic [1:0]  mode;

  host_bridge #(.USB_CLOCK_PLL(USB_CLOCK_PLL), .PAGE_WAIT_BITS(15)) dut (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sys_clk, .sys_rst,
    .register_request_valid, .register_request_ready, .register_request_write,
    .register_request_address, .register_request_data,
    .register_response_valid, .register_response_data, .register_response_refused,
    .offload_page, .offload_page_request, .offload_page_present, .offload_page_slot, .offload_page_consumed,
    .offload_enable(mode == MODE_OFFLOAD),
    .ring_request_valid, .ring_request_ready, .ring_request_write, .ring_request_burst,
    .ring_write_valid, .ring_write_ready(1'b0), .ring_write_data, .ring_write_done(1'b0),
    .ring_read_valid, .ring_read_ready, .ring_read_data, .ring_read_last,
    .usb_clk_present
  );

  // Register file
  logic        mode_write;
  logic [1:0]  mode_write_value;
  logic        mode_write_refused = 1'b0;
  logic [63:0] time_now = '0;
  logic        time_set_valid;
  logic [63:0] time_set_value;
  logic        time_set_refused = 1'b0;
  logic [63:0] replay_start_time;
  logic [31:0] replay_lead;
  logic [31:0] offload_start;
  logic [31:0] offload_count;
  logic [1:0]  port_link [PORTS];
  logic        counters_clear;
  logic        replay_counters_clear;
  logic        error_uncorrectable = 1'b0;

  logic [PORT_EVENTS-1:0] port_events [PORTS];
  logic                   channel_count_valid = 1'b0;
  channel_count_t         channel_count = '0;

  for (genvar n = 0; n < PORTS; n++) begin : port_values
    assign port_link[n] = 2'(n);
  end

  register_file registers (
    .sys_clk, .sys_rst,
    .register_request_valid, .register_request_ready, .register_request_write,
    .register_request_address, .register_request_data,
    .register_response_valid, .register_response_data, .register_response_refused,
    .mode_write, .mode_write_value, .mode_write_refused, .mode, .busy(1'b0),
    .time_now, .time_set_valid, .time_set_value, .time_set_refused, .pps_time(64'h1111_2222_3333_4444),
    .replay_start_time, .replay_lead, .offload_start, .offload_count,
    .plls_locked(1'b1), .ring_full(1'b0), .replay_holding_off(1'b0), .power_fail_seen(1'b0),
    .closing_index_written(1'b0), .index_valid(1'b1), .offload_active(offload_page_request),
    .error_program_failure(1'b0), .error_uncorrectable, .error_dropped_frame(1'b0),
    .error_walker_drop(1'b0), .error_channel_reset(1'b0),
    .port_events, .port_link, .channel_count_valid, .channel_count,
    .walker_drops(32'h0000_0300), .pages_closed(32'h30), .pages_programmed(32'h34), .pages_read(32'h38),
    .ring_pages_used(32'h3C), .recording(32'h2C), .last_page(32'h44),
    .counters_clear, .replay_counters_clear
  );

  // Counter bank alone, with its own clears, resets and a read in every cycle
  logic        bank_rst = 1'b1;
  logic        bank_clear = 1'b0;
  logic        bank_replay_clear = 1'b0;
  logic [15:0] bank_read_address = '0;
  logic        bank_read_ready;
  logic        bank_read_data_valid;
  logic [31:0] bank_read_data;

  counter_bank bank (
    .sys_clk, .sys_rst(bank_rst),
    .port_events, .channel_count_valid, .channel_count,
    .counters_clear(bank_clear), .replay_counters_clear(bank_replay_clear),
    .read_valid(1'b1), .read_ready(bank_read_ready), .read_address(bank_read_address),
    .read_data_valid(bank_read_data_valid), .read_data(bank_read_data)
  );

  // Counter model
  // Every increment is kept with its cycle. A read taken in cycle r after the last clear c of its counter's kind
  // must show at least the increments of cycles c + 1 to r - 512 and at most those of cycles c to r + 3.
  localparam int VISIBILITY_CYCLES = 512;

  longint cycle = 0;
  longint event_cycles [128][$];
  longint event_totals [128][$];
  longint bank_clears [2][$];
  longint register_clears [2][$];
  longint bank_resets [$];
  int     counter_reads = 0;
  int     counter_errors = 0;
  int     register_counter_reads = 0;
  int     register_counter_errors = 0;
  int     collisions = 0;

  function automatic bit counter_address(input int address);
    return (address < 32 && address % 8 < PORT_EVENTS) || (address >= 64 && address % 8 < 7);
  endfunction

  function automatic logic [15:0] register_address(input int address);
    return 16'(address < 64 ? 16'h0100 + 4 * address : 16'h0200 + 4 * (address - 64));
  endfunction

  function automatic int counter_kind(input int address);
    return address < 32 && (address % 8 == EVENT_SENT || address % 8 == EVENT_LATE) ? 1 : 0;
  endfunction

  function automatic longint total_through(input int address, input longint through);
    int low = 0;
    int high = event_cycles[address].size();
    while (low < high) begin
      automatic int middle = (low + high) / 2;
      if (event_cycles[address][middle] <= through)
        low = middle + 1;
      else
        high = middle;
    end
    return low == 0 ? 0 : event_totals[address][low - 1];
  endfunction

  function automatic longint last_before(input longint history [$], input longint limit);
    longint result = -1;
    foreach (history[i])
      if (history[i] < limit)
        result = history[i];
    return result;
  endfunction

  task automatic count_event(input int address, input int amount);
    if (amount != 0) begin
      automatic longint total = event_totals[address].size() == 0 ? 0 : event_totals[address][$];
      event_cycles[address].push_back(cycle);
      event_totals[address].push_back(total + longint'(amount));
    end
  endtask

  // Check one read against the model, and report the first few misses
  function automatic bit read_matches(input string name, input int address, input longint taken, input longint clear,
                                      input logic [31:0] value, input int errors);
    longint lower;
    longint upper;
    lower = taken - VISIBILITY_CYCLES > clear ? total_through(address, taken - VISIBILITY_CYCLES)
                                                - total_through(address, clear) : 0;
    upper = total_through(address, taken + 3) - total_through(address, clear - 1);
    if (longint'(value) >= lower && longint'(value) <= upper)
      return 1'b1;
    if (errors < 10)
      $display("%t FAIL: %s counter %0d read in cycle %0d (clear %0d): %0d, expected %0d to %0d", $realtime,
               name, address, taken, clear, value, lower, upper);
    return 1'b0;
  endfunction

  // Event sources at the maximum rates
  // Each port bit and each channel switches between the maximum rate, a random rate and near silence.
  int     port_since [PORTS][PORT_EVENTS];
  int     port_rate [PORTS][PORT_EVENTS];
  int     channel_since [CHANNELS];
  int     channel_valid_since = 4;
  int     channel_rate = 0;
  longint next_bank_clear = 3000;
  longint next_bank_reset = 40_000;
  int     bank_reset_left = 0;
  int     bank_reset_count = 0;
  longint bank_reads [$];
  int     bank_read_addresses [$];
  longint register_reads [$];
  int     register_read_addresses [$];
  int     port_accumulator_peak = 0;
  int     accumulator_overflows = 0;
  bit     bank_collision = 1'b0;
  bit     register_collision = 1'b0;

  initial begin
    foreach (port_since[n, k]) begin
      port_since[n][k] = 16;
      port_rate[n][k]  = 0;
    end
    foreach (channel_since[c])
      channel_since[c] = 256;
    foreach (port_events[n])
      port_events[n] = '0;
  end

  function automatic bit random_percent(input int percent);
    return $urandom_range(99) < percent;
  endfunction

  task automatic choose_events();
    int eligible [$];

    // Port bits, each at most once in 16 cycles
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < PORT_EVENTS; k++) begin
        if ($urandom_range(4095) == 0)
          port_rate[n][k] = $urandom_range(2);
        port_since[n][k]++;
        port_events[n][k] = port_since[n][k] >= 16
                            && (port_rate[n][k] == 0 || (port_rate[n][k] == 1 && random_percent(15))
                                || random_percent(1));
        if (port_events[n][k]) begin
          port_since[n][k] = 0;
          count_event(8 * n + k, 1);
        end
      end

    // Channel counts, at most once in 4 cycles and once per channel in 256 cycles
    if ($urandom_range(8191) == 0)
      channel_rate = $urandom_range(2);
    foreach (channel_since[c]) begin
      channel_since[c]++;
      if (channel_since[c] >= 256)
        eligible.push_back(c);
    end
    channel_valid_since++;
    channel_count_valid = channel_valid_since >= 4 && eligible.size() != 0
                          && (channel_rate == 0 || (channel_rate == 1 && random_percent(20)) || random_percent(1));
    if (channel_count_valid) begin
      automatic int c = eligible[$urandom_range(eligible.size() - 1)];
      automatic bit full = random_percent(50);
      channel_count.channel       = 3'(c);
      channel_count.programs      = full ? 2'd2 : 2'($urandom_range(2));
      channel_count.fails         = 1'($urandom_range(1));
      channel_count.erases        = 1'($urandom_range(1));
      channel_count.reads         = 1'($urandom_range(1));
      channel_count.uncorrectable = full ? 5'd16 : 5'($urandom_range(16));
      channel_count.corrected     = full ? 10'd1023 : 10'($urandom_range(1023));
      channel_count.resets        = 1'($urandom_range(1));
      channel_since[c]    = 0;
      channel_valid_since = 0;
      count_event(64 + 8 * c + 0, int'(channel_count.programs));
      count_event(64 + 8 * c + 1, int'(channel_count.fails));
      count_event(64 + 8 * c + 2, int'(channel_count.erases));
      count_event(64 + 8 * c + 3, int'(channel_count.reads));
      count_event(64 + 8 * c + 4, int'(channel_count.uncorrectable));
      count_event(64 + 8 * c + 5, int'(channel_count.corrected));
      count_event(64 + 8 * c + 6, int'(channel_count.resets));
    end else begin
      channel_count = channel_count_t'($urandom);
    end
  endtask

  // Clears of the bank alone: far apart, close together, in consecutive cycles, or both kinds at once
  task automatic choose_bank_clears();
    bank_clear        = 1'b0;
    bank_replay_clear = 1'b0;
    if (cycle >= next_bank_clear) begin
      automatic int kinds = $urandom_range(4);
      automatic int spacing = $urandom_range(9);
      bank_clear        = kinds <= 1 || kinds == 4;
      bank_replay_clear = kinds == 2 || kinds == 3 || kinds == 4;
      unique case (spacing)
        0:       next_bank_clear = cycle + 1;
        1, 2:    next_bank_clear = cycle + $urandom_range(200, 2);
        default: next_bank_clear = cycle + $urandom_range(5000, 1000);
      endcase
    end
    if (bank_clear)
      bank_clears[0].push_back(cycle);
    if (bank_replay_clear)
      bank_clears[1].push_back(cycle);
  endtask

  // Resets of the bank alone, in mid-traffic
  task automatic choose_bank_reset();
    if (cycle == next_bank_reset) begin
      bank_reset_left = $urandom_range(20, 1);
      bank_reset_count++;
      next_bank_reset = cycle + $urandom_range(60_000, 20_000);
    end
    bank_rst = bank_reset_left != 0;
    if (bank_reset_left != 0)
      bank_reset_left--;
    if (bank_rst) begin
      bank_resets.push_back(cycle);
      bank_clears[0].push_back(cycle);
      bank_clears[1].push_back(cycle);
    end
  endtask

  function automatic bit reset_near(input longint taken);
    foreach (bank_resets[i])
      if (bank_resets[i] >= taken && bank_resets[i] <= taken + 3)
        return 1'b1;
    return 1'b0;
  endfunction

  // Overflow of an accumulator: a port bit that would wrap its accumulator, or a channel count that would
  // replace one still pending
  int accumulator_limit;

  initial accumulator_limit = 2 ** bank.ACCUMULATOR_BITS - 1;

  task automatic check_accumulators(input bit in_register_file, input logic [1:0] clear);
    for (int n = 0; n < PORTS; n++)
      for (int k = 0; k < PORT_EVENTS; k++) begin
        automatic int value = in_register_file ? int'(registers.event_counters.port_accumulators[n][k])
                                               : int'(bank.port_accumulators[n][k]);
        automatic bit taken = in_register_file ? registers.event_counters.port_take[n] : bank.port_take[n];
        if (value > port_accumulator_peak)
          port_accumulator_peak = value;
        if (port_events[n][k] && value == accumulator_limit && !taken && !clear[k == EVENT_SENT || k == EVENT_LATE])
        begin
          accumulator_overflows++;
          $display("%t FAIL: port %0d event %0d accumulator overflows", $realtime, n, k);
        end
      end
    if (channel_count_valid && !clear[0]) begin
      automatic logic [2:0] c = channel_count.channel;
      automatic bit pending = in_register_file ? registers.event_counters.pending_valid[c] : bank.pending_valid[c];
      automatic bit taken = in_register_file
        ? registers.event_counters.take && registers.event_counters.sweep_address[6]
          && registers.event_counters.take_channel == c
        : bank.take && bank.sweep_address[6] && bank.take_channel == c;
      if (pending && !taken) begin
        accumulator_overflows++;
        $display("%t FAIL: channel %0d count replaces a pending one", $realtime, c);
      end
    end
  endtask

  // Drive the counters for the coming cycle and check the reads that complete in it
  always @(posedge sys_clk) begin
    #1;
    cycle++;

    // Reads of the bank alone, in every cycle, often of the word being written
    if (bank_rst != !bank_read_ready) begin
      if (counter_errors < 10)
        $display("%t FAIL: bank read_ready is %0b with reset %0b", $realtime, bank_read_ready, bank_rst);
      counter_errors++;
    end
    if (bank_reads.size() != 0 && bank_reads[0] == cycle - 3) begin
      automatic longint taken   = bank_reads.pop_front();
      automatic int     address = bank_read_addresses.pop_front();
      if (!reset_near(taken)) begin
        counter_reads++;
        if (!bank_read_data_valid) begin
          if (counter_errors < 10)
            $display("%t FAIL: bank read of cycle %0d has no read_data_valid", $realtime, taken);
          counter_errors++;
        end else if (address < 0) begin
          if (bank_read_data != 32'h0) begin
            if (counter_errors < 10)
              $display("%t FAIL: bank read of a reserved address returned %0d", $realtime, bank_read_data);
            counter_errors++;
          end
        end else if (!read_matches("bank", address, taken, last_before(bank_clears[counter_kind(address)], taken),
                                   bank_read_data, counter_errors)) begin
          counter_errors++;
        end
      end
    end

    choose_events();
    choose_bank_clears();
    choose_bank_reset();

    if (random_percent(3)) begin
      bank_read_address = 16'($urandom_range(16'h0400) & ~1);
      if (bank_read_address[15:8] == 8'h01 && !bank_read_address[7] && bank_read_address[4:2] < 3'(PORT_EVENTS)
          || bank_read_address[15:8] == 8'h02 && bank_read_address[4:2] != 3'd7)
        bank_read_address[1] = 1'b1;
      bank_read_addresses.push_back(-1);
    end else begin
      automatic int address;
      if (bank.write_cycle && random_percent(30))
        address = int'(bank.write_address);
      else
        do address = $urandom_range(127); while (!counter_address(address));
      bank_read_address = register_address(address);
      bank_read_addresses.push_back(address);
    end
    bank_reads.push_back(cycle);

    // Clears and counter reads of the register file
    if (sys_rst || counters_clear)
      register_clears[0].push_back(cycle);
    if (sys_rst || replay_counters_clear)
      register_clears[1].push_back(cycle);
    if (register_request_valid && register_request_ready && !register_request_write
        && (register_request_address[15:8] == 8'h01 || register_request_address[15:8] == 8'h02)
        && register_request_address[1:0] == 2'b00
        && counter_address({register_request_address[9], register_request_address[7:2]})) begin
      register_reads.push_back(cycle);
      register_read_addresses.push_back({register_request_address[9], register_request_address[7:2]});
    end
    if (register_response_valid && register_reads.size() != 0) begin
      automatic longint taken   = register_reads.pop_front();
      automatic int     address = register_read_addresses.pop_front();
      register_counter_reads++;
      if (!read_matches("register file", address, taken,
                        last_before(register_clears[counter_kind(address)], taken), register_response_data,
                        register_counter_errors))
        register_counter_errors++;
    end

    check_accumulators(1'b0, {bank_replay_clear, bank_clear});
    check_accumulators(1'b1, {replay_counters_clear, counters_clear});
  end

  // Model the block RAM's undefined read of a word written in the same cycle by corrupting it
  always @(negedge sys_clk) begin
    bank_collision     = bank.write_cycle && bank.write_address == bank.read_word_address;
    register_collision = registers.event_counters.write_cycle
                         && registers.event_counters.write_address == registers.event_counters.read_word_address;
  end

  always @(posedge sys_clk) begin
    #0.5;
    if (bank_collision) begin
      collisions++;
      bank.ram_read_data = 32'hDEAD_BEEF;
    end
    if (register_collision)
      registers.event_counters.ram_read_data = 32'hDEAD_BEEF;
    if (!bank.write_cycle)
      bank.ram_data = 32'hDEAD_BEEF;
  end

  // Mode and time base models: leaving idle is allowed only from idle, and TIME is set only in idle
  always @(posedge sys_clk) begin
    time_now           <= time_set_valid && mode == MODE_IDLE ? {time_set_value[63:3], 3'b000} : time_now + 64'd8;
    time_set_refused   <= time_set_valid && mode != MODE_IDLE;
    mode_write_refused <= mode_write && mode_write_value != MODE_IDLE && mode != MODE_IDLE;
    if (sys_rst)
      mode <= MODE_IDLE;
    else if (mode_write && (mode_write_value == MODE_IDLE || mode == MODE_IDLE))
      mode <= mode_write_value;
  end

  // Page presence model: pages in the offload range appear after a delay
  int present_delay = 0;
  int pages_consumed = 0;

  always @(posedge sys_clk) begin
    if (offload_page_request && offload_page >= offload_start && offload_page < offload_start + offload_count)
      present_delay <= present_delay + 1;
    else
      present_delay <= 0;
    if (offload_page_consumed) begin
      pages_consumed++;
      check(offload_page_request, "consumed pulse without a page request");

      // Release a page only after the host chip has taken its last byte
      if (page_ends.size() == 0) begin
        check(1'b0, "consumed pulse with no page sent");
      end else begin
        check(bytes_received_total >= page_ends[0],
              $sformatf("page consumed with %0d of its bytes not yet taken by the host chip",
                        page_ends[0] - bytes_received_total));
        void'(page_ends.pop_front());
      end
    end
  end

  assign offload_page_present = offload_page_request && present_delay > 300;
  assign offload_page_slot    = offload_page[11:0];

  // Ring model: 64 words per burst, word k of burst b reads {4'hA, b, k, 2'b01}
  logic [17:0] ring_bursts [$];
  int          ring_word = 0;

  initial begin
    ring_read_valid = 1'b0;
    ring_read_data  = '0;
    ring_read_last  = 1'b0;
  end

  always @(posedge sys_clk) begin
    ring_request_ready <= !sys_rst && $urandom_range(99) < 70;
    if (ring_request_valid && ring_request_ready) begin
      ring_bursts.push_back(ring_request_burst);
      check(!ring_request_write, "ring write requested");
    end
    if (ring_read_valid && ring_read_ready) begin
      if (ring_word == 63) begin
        void'(ring_bursts.pop_front());
        ring_word = 0;
      end else begin
        ring_word++;
      end
    end
    ring_read_valid <= ring_bursts.size() != 0 && $urandom_range(99) < 80;
    ring_read_data  <= ring_bursts.size() != 0 ? {4'hA, ring_bursts[0], 6'(ring_word), 2'b01} : '0;
    ring_read_last  <= ring_word == 63;
  end

  // Host requests
  task automatic send_bytes(input byte unsigned bytes [$]);
    foreach (bytes[i])
      host_out.push_back(bytes[i]);
  endtask

  task automatic expect_bytes(input byte unsigned bytes [$]);
    foreach (bytes[i])
      expected.push_back(int'(bytes[i]));
    bytes_expected_total += bytes.size();
  endtask

  // Drop what the host expected after a link restart
  task automatic forget_link();
    host_out.delete();
    host_in.delete();
    expected.delete();
    page_ends.delete();
    host_buffer = 0;
    bytes_received_total = bytes_expected_total;
  endtask

  task automatic register_read(input logic [15:0] address, input logic [31:0] value);
    send_bytes('{8'h02, address[7:0], address[15:8]});
    expect_bytes('{8'h82, value[7:0], value[15:8], value[23:16], value[31:24]});
  endtask

  task automatic register_write(input logic [15:0] address, input logic [31:0] value, input bit refused);
    send_bytes('{8'h01, address[7:0], address[15:8], value[7:0], value[15:8], value[23:16], value[31:24]});
    expect_bytes('{8'h81, 8'(refused)});
  endtask

  // Read a counter; the register bus monitor checks its value
  task automatic counter_read(input logic [15:0] address);
    send_bytes('{8'h02, address[7:0], address[15:8]});
    expect_bytes('{8'h82});
    repeat (4)
      expected.push_back(-1);
    bytes_expected_total += 4;
  endtask

  task automatic random_counter_read();
    automatic int address;
    do address = $urandom_range(127); while (!counter_address(address));
    counter_read(register_address(address));
  endtask

  task automatic page_request(input logic [31:0] page, input logic [7:0] status, input int words = 4096);
    send_bytes('{8'h03, page[7:0], page[15:8], page[23:16], page[31:24]});
    expect_bytes('{8'h83, status});
    if (status == 8'h00) begin
      for (int i = 0; i < words; i++) begin
        automatic logic [31:0] word = {4'hA, page[11:0], 6'(i / 64), 6'(i % 64), 2'b01};
        expect_bytes('{word[7:0], word[15:8], word[23:16], word[31:24]});
      end
      page_ends.push_back(bytes_expected_total);
    end
  endtask

  task automatic settle(input string name, input int limit_us);
    automatic int waited = 0;
    while ((host_out.size() != 0 || expected.size() != 0) && waited < limit_us * 1000) begin
      #100;
      waited += 100;
    end
    check(host_out.size() == 0 && expected.size() == 0 && mismatches == 0 && protocol_errors == 0,
          $sformatf("%s (%0d bytes unsent, %0d responses missing, %0d mismatches)", name, host_out.size(),
                    expected.size(), mismatches));
    $display("%t %s: done", $realtime, name);
    mismatches = 0;
    protocol_errors = 0;
  endtask

  task automatic wait_link(input string name);
    automatic int waited = 0;
    while (dut.usb_rst && waited < 200) begin
      #1000;
      waited++;
    end
    check(!dut.usb_rst, {name, ": bridge domain left reset"});
  endtask

  task automatic check_counters();
    $display("%t counters: %0d reads of the bank alone (%0d of the word being written), %0d through the register bus, %0d clears, %0d resets; port accumulator peak %0d of %0d",
             $realtime, counter_reads, collisions, register_counter_reads, bank_clears[0].size() + bank_clears[1].size(),
             bank_reset_count, port_accumulator_peak, accumulator_limit);
    check(counter_reads > 1000 && counter_errors == 0,
          $sformatf("bank reads within the visibility and clear rules (%0d of %0d missed)", counter_errors,
                    counter_reads));
    check(register_counter_errors == 0 && register_reads.size() == 0,
          $sformatf("register counter reads within the rules (%0d of %0d missed, %0d unanswered)",
                    register_counter_errors, register_counter_reads, register_reads.size()));
    check(collisions > 0, "reads of the word being written were made");
    check(accumulator_overflows == 0, $sformatf("no accumulator overflows (%0d)", accumulator_overflows));
  endtask

  initial begin
    int consumed_before;

    #100;
    sys_rst = 1'b0;
    wait_link("start");

    // Registers; +corrupt changes one expected byte so that the check is seen to fail
    register_read(16'h0000, $test$plusargs("corrupt") ? 32'h5244_5354 : 32'h5244_5353);
    register_read(16'h0004, 32'h0000_0001);
    register_read(16'h0028, 32'd1_000_000);
    register_write(16'h0028, 32'h1234_5678, 1'b0);
    register_read(16'h0028, 32'h1234_5678);
    register_read(16'h0118 + 16'h20 * 3, 32'h0000_0003);
    counter_read(16'h0100 + 16'h20 * 2 + 16'h14);
    counter_read(16'h0200 + 16'h20 * 7 + 16'h18);
    register_read(16'h011C, 32'h0);
    register_read(16'h0048, 32'h0);
    register_read(16'h0030, 32'h30);
    register_read(16'h0300, 32'h300);
    register_read(16'h001C, 32'h1111_2222);
    settle("register reads and writes", 200);

    // Refused writes and the sticky ERRORS bit
    register_write(16'h0000, 32'h0, 1'b1);
    register_write(16'h0002, 32'h0, 1'b1);
    register_write(16'h0400, 32'h0, 1'b1);
    register_read(16'h0040, 32'h0000_0020);
    register_read(16'h0040, 32'h0000_0000);
    settle("refused writes and ERRORS", 200);

    // TIME: set in idle, snapshot on TIME_LOW, refused outside idle
    register_write(16'h0010, 32'h0000_1000, 1'b0);
    register_write(16'h0014, 32'h0000_0007, 1'b0);
    settle("TIME set in idle", 200);
    check(time_now[63:32] == 32'h7, "time base high half after the set");

    // Unknown opcodes: bits [1:0] give the bytes that follow
    send_bytes('{8'h05, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06});
    expect_bytes('{8'hFF, 8'h05});
    send_bytes('{8'h00});
    expect_bytes('{8'hFF, 8'h00});
    send_bytes('{8'h7E, 8'h01, 8'h02});
    expect_bytes('{8'hFF, 8'h7E});
    register_read(16'h0000, 32'h5244_5353);
    settle("unknown opcodes", 200);

    // Page outside offload mode
    page_request(32'd5, 8'h01);
    settle("page refused outside offload", 200);

    // Stop here when the PLL model runs, because its clock drifts against CLKOUT by 1 ps per cycle
    if (SHORT) begin
      check_counters();
      $display("%0d passed, %0d failed", passed, failed);
      if (failed != 0)
        $fatal(1, "bridge self-check failed");
      $finish;
    end

    // Offload with host stalls
    register_write(16'h0304, 32'd4, 1'b0);
    register_write(16'h0308, 32'd8, 1'b0);
    register_write(16'h0008, 32'd3, 1'b0);
    register_write(16'h0014, 32'd0, 1'b1);
    register_write(16'h0008, 32'd1, 1'b1);
    settle("enter offload", 200);
    txe_stall_percent = 20;
    rxf_gap_percent   = 20;
    consumed_before   = pages_consumed;
    page_request(32'd4, 8'h00);
    register_read(16'h0000, 32'h5244_5353);
    page_request(32'd5, 8'h00);
    settle("two pages with stalls", 2000);
    #2us;
    check(pages_consumed == consumed_before + 2, "two pages consumed");

    // A page that never becomes present
    page_request(32'd100, 8'h02);
    settle("absent page", 2000);

    // CLKOUT stops during a page and returns
    txe_stall_percent = 0;
    rxf_gap_percent   = 0;
    consumed_before   = pages_consumed;
    page_request(32'd6, 8'h00);
    #20us;
    usb_clock_running = 1'b0;
    #2us;
    check(!usb_clk_present, "clock loss seen");
    check(dut.usb_rst, "bridge domain held in reset");
    forget_link();
    usb_clock_running = 1'b1;
    wait_link("restart");
    check(pages_consumed == consumed_before, "interrupted page not consumed");
    page_request(32'd6, 8'h00);
    settle("page repeated after CLKOUT loss", 2000);
    #2us;
    check(pages_consumed == consumed_before + 1, "repeated page consumed once");

    // Bridge domain reset forced with the clock running, during a register read burst
    for (int i = 0; i < 20; i++)
      register_read(16'h0000, 32'h5244_5353);
    #3us;
    force dut.usb_reset_request = 1'b1;
    #200;
    release dut.usb_reset_request;
    forget_link();
    wait_link("forced reset");
    register_read(16'h0008, 32'd3);
    register_write(16'h0008, 32'd0, 1'b0);
    register_read(16'h0008, 32'd0);
    settle("requests after a forced reset", 200);

    check(siwu_pulses > 0, "SIWU# pulsed after responses");

    // Event counters through the register bus, read around record and replay starts
    for (int round = 0; round < 10; round++) begin
      register_write(16'h0008, round % 2 == 0 ? 32'd1 : 32'd2, 1'b0);
      repeat (24)
        random_counter_read();
      register_write(16'h0008, 32'd0, 1'b0);
      repeat (8)
        random_counter_read();
      settle($sformatf("counter reads around mode start %0d", round), 2000);
      #($urandom_range(200, 20) * 1us);
    end

    check_counters();
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "bridge self-check failed");
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "time-out");
  end

endmodule
