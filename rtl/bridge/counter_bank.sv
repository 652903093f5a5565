// Event counter RAM

module counter_bank
  import recorder_pkg::*;
(
  input  logic                   sys_clk,
  input  logic                   sys_rst,

  // Events
  input  logic [PORT_EVENTS-1:0] port_events [PORTS],
  input  logic                   channel_count_valid,
  input  channel_count_t         channel_count,

  // Clears
  input  logic                   counters_clear,
  input  logic                   replay_counters_clear,

  // Read port
  input  logic                   read_valid,
  output logic                   read_ready,
  input  logic [15:0]            read_address,
  output logic                   read_data_valid,
  output logic [31:0]            read_data
);

  // Sweep and accumulator sizes
  // Every counter is read and written back once per sweep of 80 slots, two cycles a slot. A port bit is raised at
  // most once in 16 cycles, so a port accumulator holds at most 10 events. A channel is counted at most once in
  // 256 cycles, longer than a sweep, so one pending count per channel is enough.
  localparam int SWEEP_CYCLES      = 2 * (PORTS * PORT_EVENTS + CHANNELS * 7);
  localparam int PORT_EVENT_CYCLES = 16;
  localparam int ACCUMULATOR_BITS  = $clog2((SWEEP_CYCLES + PORT_EVENT_CYCLES - 1) / PORT_EVENT_CYCLES + 1);
  localparam logic [6:0] FIRST_SLOT = 7'd0;
  localparam logic [6:0] LAST_SLOT  = 7'(64 + 8 * (CHANNELS - 1) + 6);

  // Counter RAM
  // A read of a word in the cycle it is written is never used (see the read port), so yosys is told not to build
  // read-first logic around the block RAM.
  (* no_rw_check *)
  logic [31:0] counter_words [128];
  logic [6:0]  ram_address;
  logic [31:0] ram_data;
  logic [31:0] ram_read_data;
  logic [31:0] sum;
  logic [6:0]  read_word_address;
  logic        write_cycle;
  logic [6:0]  sweep_address;
  logic [6:0]  write_address;

  assign ram_address = write_cycle ? write_address : sweep_address;

  always_ff @(posedge sys_clk) begin
    if (write_cycle)
      counter_words[ram_address] <= sum;
    ram_data <= counter_words[ram_address];
  end

  always_ff @(posedge sys_clk)
    ram_read_data <= counter_words[read_word_address];

  // Step the sweep
  function automatic logic [6:0] next_slot(input logic [6:0] slot);
    logic [6:0] result;
    result = slot + 7'd1;
    if (!slot[6] && slot[2:0] == 3'(PORT_EVENTS - 1))
      result = slot[4:3] == 2'(PORTS - 1) ? 7'd64 : {2'b00, slot[4:3] + 2'd1, 3'd0};
    else if (slot[6] && slot[2:0] == 3'd6)
      result = slot[5:3] == 3'(CHANNELS - 1) ? FIRST_SLOT : {1'b1, slot[5:3] + 3'd1, 3'd0};
    return result;
  endfunction

  // Tell PORT_SENT and PORT_LATE from the counters cleared at record start
  function automatic logic replay_kind(input logic channel_region, input logic [2:1] field);
    return !channel_region && field == 2'b10;
  endfunction

  logic sweep_starting;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      write_cycle    <= 1'b0;
      sweep_address  <= FIRST_SLOT;
      write_address  <= LAST_SLOT;
      sweep_starting <= 1'b1;
    end else begin
      write_cycle <= !write_cycle;
      if (write_cycle) begin
        write_address  <= sweep_address;
        sweep_address  <= next_slot(sweep_address);
        sweep_starting <= 1'b0;
      end
    end
  end

  // Track the clear passes
  // A clear marks every counter of its kind stale until the sweep has written it again. The stale counters are the
  // slots from the next write up to the slot that was next when the clear came, so no flag per counter is kept.
  logic [1:0] clear;
  logic [1:0] clearing;
  logic [6:0] clear_start [2];
  logic [6:0] next_write;

  assign clear      = {replay_counters_clear, counters_clear};
  assign next_write = write_cycle ? sweep_address : write_address;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      clearing       <= 2'b11;
      clear_start[0] <= LAST_SLOT;
      clear_start[1] <= LAST_SLOT;
    end else begin
      for (int kind = 0; kind < 2; kind++) begin
        if (clear[kind]) begin
          clearing[kind]    <= 1'b1;
          clear_start[kind] <= next_write;
        end else if (write_cycle && sweep_address == clear_start[kind]) begin
          clearing[kind] <= 1'b0;
        end
      end
    end
  end

  // Count port events
  logic [ACCUMULATOR_BITS-1:0] port_accumulators [PORTS][PORT_EVENTS];
  logic                        take;
  logic [PORTS-1:0]            port_take;

  assign take = !write_cycle && sweep_address[2:0] == 3'd0;

  always_comb
    for (int n = 0; n < PORTS; n++)
      port_take[n] = take && !sweep_address[6] && sweep_address[4:3] == 2'(n);

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      for (int n = 0; n < PORTS; n++)
        for (int k = 0; k < PORT_EVENTS; k++)
          port_accumulators[n][k] <= '0;
    end else begin
      for (int n = 0; n < PORTS; n++)
        for (int k = 0; k < PORT_EVENTS; k++)
          if (clear[k == EVENT_SENT || k == EVENT_LATE])
            port_accumulators[n][k] <= '0;
          else if (port_take[n])
            port_accumulators[n][k] <= ACCUMULATOR_BITS'(port_events[n][k]);
          else
            port_accumulators[n][k] <= port_accumulators[n][k] + ACCUMULATOR_BITS'(port_events[n][k]);
    end
  end

  // Hold one count per channel
  logic [20:0]         pending_counts [CHANNELS];
  logic [CHANNELS-1:0] pending_valid;
  logic [20:0]         pending_count;
  logic [2:0]          take_channel;

  assign take_channel  = sweep_address[5:3];
  assign pending_count = pending_counts[take_channel];

  always_ff @(posedge sys_clk)
    if (channel_count_valid)
      pending_counts[channel_count.channel] <= channel_count[20:0];

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      pending_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++)
        if (clear[0])
          pending_valid[c] <= 1'b0;
        else if (channel_count_valid && channel_count.channel == 3'(c))
          pending_valid[c] <= 1'b1;
        else if (take && sweep_address[6] && take_channel == 3'(c))
          pending_valid[c] <= 1'b0;
    end
  end

  // Take a row of increments
  // Both kinds of row share one field multiplexer. Field k of a port row is in bits [4k+3:4k], and the channel
  // fields sit in the same lanes, with their upper bits above bit 23.
  /* verilator lint_off UNUSEDSIGNAL */
  channel_count_t channel_row;  // channel field unused, the slot names the channel
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0]    snapshot;
  logic [31:0]    channel_snapshot;
  logic [31:0]    port_snapshot;
  logic [1:0]     squash;

  assign channel_row = {3'd0, pending_count};

  always_comb begin
    channel_snapshot = '0;
    if (pending_valid[take_channel]) begin
      channel_snapshot[1:0]   = channel_row.programs;
      channel_snapshot[4]     = channel_row.fails;
      channel_snapshot[8]     = channel_row.erases;
      channel_snapshot[12]    = channel_row.reads;
      channel_snapshot[19:16] = channel_row.uncorrectable[3:0];
      channel_snapshot[23:20] = channel_row.corrected[3:0];
      channel_snapshot[24]    = channel_row.uncorrectable[4];
      channel_snapshot[30:25] = channel_row.corrected[9:4];
      channel_snapshot[31]    = channel_row.resets;
    end
    port_snapshot = '0;
    for (int k = 0; k < PORT_EVENTS; k++)
      port_snapshot[4*k +: 4] = 4'(port_accumulators[sweep_address[4:3]][k]);
  end

  always_ff @(posedge sys_clk)
    if (take)
      snapshot <= sweep_address[6] ? channel_snapshot : port_snapshot;

  // Remember a clear that came after the row was taken, because its increments were raised before the clear
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      squash <= '0;
    else if (take)
      squash <= clear;
    else
      squash <= squash | clear;
  end

  // Read the old value, and drop it during a clear pass
  // The one word read twice in a pass is the first one written after the clear, and that write is always zero,
  // because its row was taken or its sum made before the clear.
  logic [31:0] base;
  logic        sweep_kind;

  assign sweep_kind = replay_kind(sweep_address[6], sweep_address[2:1]);

  always_ff @(posedge sys_clk)
    if (write_cycle)
      base <= clear[sweep_kind] || clearing[sweep_kind] ? '0 : ram_data;

  // Add the field of the slot
  logic [9:0] increment;
  logic [2:0] field;
  logic       write_kind;

  assign field      = write_address[2:0];
  assign write_kind = replay_kind(write_address[6], write_address[2:1]);

  always_comb begin
    increment = '0;
    if (field == 3'd6)
      increment[0] = snapshot[31];
    else
      increment[3:0] = snapshot[4*field +: 4];
    if (field == 3'd4)
      increment[4] = snapshot[24];
    if (field == 3'd5)
      increment[9:4] = snapshot[30:25];
    if (squash[write_kind])
      increment = '0;
  end

  always_ff @(posedge sys_clk)
    if (!write_cycle)
      sum <= sweep_starting || clear[write_kind] ? '0 : base + 32'(increment);

  // Read port
  // The port B read of the word that port A writes in the same cycle is undefined in the block RAM, so the written
  // value is passed on instead. Both block RAM outputs go straight into registers, because the block RAM is slow to
  // its outputs without its own output register, which yosys does not use.
  logic        read_counter;
  logic        read_kind;
  logic        read_above_next;
  logic        read_above_start;
  logic        next_above_start;
  logic [2:0]  read_taken;
  logic        read_stale;
  logic        read_collides;
  logic        word_stale;
  logic        word_collides;
  logic [31:0] ram_word;
  logic [31:0] written_word;

  assign read_ready        = !sys_rst;
  assign read_word_address = {read_address[9], read_address[7:2]};
  assign read_counter      = read_address[1:0] == 2'b00
                             && ((read_address[15:8] == 8'h01 && !read_address[7]
                                  && read_address[4:2] < 3'(PORT_EVENTS))
                                 || (read_address[15:8] == 8'h02 && read_address[4:2] != 3'd7));
  assign read_kind         = replay_kind(read_word_address[6], read_word_address[2:1]);
  assign read_above_next   = read_word_address >= next_write;
  assign read_above_start  = read_word_address >= clear_start[read_kind];
  assign next_above_start  = next_write > clear_start[read_kind]
                             || (next_write == clear_start[read_kind] && !write_cycle);

  always_ff @(posedge sys_clk) begin
    ram_word     <= ram_read_data;
    written_word <= sum;
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      read_taken    <= '0;
      read_stale    <= 1'b1;
      read_collides <= 1'b0;
      word_stale    <= 1'b1;
      word_collides <= 1'b0;
      read_data     <= '0;
    end else begin
      read_taken    <= {read_taken[1:0], read_valid};
      read_stale    <= !read_counter
                       || (clearing[read_kind] && (read_above_next ^ read_above_start ^ next_above_start));
      read_collides <= write_cycle && write_address == read_word_address;
      word_stale    <= read_stale;
      word_collides <= read_collides;
      read_data     <= word_stale ? '0 : word_collides ? written_word : ram_word;
    end
  end

  assign read_data_valid = read_taken[2];

endmodule
