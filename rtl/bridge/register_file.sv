// Register file

module register_file
  import recorder_pkg::*;
#(
  parameter int REFUSE_WAIT_CYCLES = 4
) (
  input  logic        sys_clk,
  input  logic        sys_rst,

  // Register bus
  input  logic        register_request_valid,
  output logic        register_request_ready,
  input  logic        register_request_write,
  input  logic [15:0] register_request_address,
  input  logic [31:0] register_request_data,
  output logic        register_response_valid,
  output logic [31:0] register_response_data,
  output logic        register_response_refused,

  // MODE
  output logic        mode_write,
  output logic [1:0]  mode_write_value,
  input  logic        mode_write_refused,
  input  logic [1:0]  mode,
  input  logic        busy,

  // TIME and PPS_TIME
  input  logic [63:0] time_now,
  output logic        time_set_valid,
  output logic [63:0] time_set_value,
  input  logic        time_set_refused,
  input  logic [63:0] pps_time,

  // Replay and offload settings
  output logic [63:0] replay_start_time,
  output logic [31:0] replay_lead,
  output logic [31:0] offload_start,
  output logic [31:0] offload_count,

  // STATUS
  input  logic        plls_locked,
  input  logic        ring_full,
  input  logic        replay_holding_off,
  input  logic        power_fail_seen,
  input  logic        closing_index_written,
  input  logic        index_valid,
  input  logic        offload_active,

  // ERRORS events, one cycle each
  input  logic        error_program_failure,
  input  logic        error_uncorrectable,
  input  logic        error_dropped_frame,
  input  logic        error_walker_drop,
  input  logic        error_channel_reset,
  output logic        error_indicator,

  // Port link state
  input  logic [1:0]  port_link [PORTS],

  // Events for the counter RAM
  input  logic [PORT_EVENTS-1:0] port_events [PORTS],
  input  logic        channel_count_valid,
  input  channel_count_t channel_count,

  // Recording counters
  input  logic [31:0] walker_drops,
  input  logic [31:0] pages_closed,
  input  logic [31:0] pages_programmed,
  input  logic [31:0] pages_read,
  input  logic [31:0] ring_pages_used,
  input  logic [31:0] recording,
  input  logic [31:0] last_page,

  // Counter clears at the start of record, and of replay or offload
  output logic        counters_clear,
  output logic        replay_counters_clear
);

  localparam logic [31:0] REPLAY_LEAD_RESET = 32'd1_000_000;

  // Word indices of the registers below 0x0100 and from 0x0300
  localparam int R_ID                = 'h00;
  localparam int R_VERSION           = 'h01;
  localparam int R_MODE              = 'h02;
  localparam int R_STATUS            = 'h03;
  localparam int R_TIME_LOW          = 'h04;
  localparam int R_TIME_HIGH         = 'h05;
  localparam int R_PPS_TIME_LOW      = 'h06;
  localparam int R_PPS_TIME_HIGH     = 'h07;
  localparam int R_REPLAY_START_LOW  = 'h08;
  localparam int R_REPLAY_START_HIGH = 'h09;
  localparam int R_REPLAY_LEAD       = 'h0A;
  localparam int R_RECORDING         = 'h0B;
  localparam int R_PAGES_CLOSED      = 'h0C;
  localparam int R_PAGES_PROGRAMMED  = 'h0D;
  localparam int R_PAGES_READ        = 'h0E;
  localparam int R_RING_PAGES_USED   = 'h0F;
  localparam int R_ERRORS            = 'h10;
  localparam int R_LAST_PAGE         = 'h11;
  localparam int R_WALKER_DROPS      = 'h00;
  localparam int R_OFFLOAD_START     = 'h01;
  localparam int R_OFFLOAD_COUNT     = 'h02;

  typedef enum logic [2:0] {
    B_IDLE,
    B_EXECUTE,
    B_FETCH,
    B_READ,
    B_WAIT,
    B_RESPOND
  } bus_state_t;

  typedef enum logic [2:0] {
    G_NONE,
    G_BASE,
    G_PORT,
    G_CHANNEL,
    G_UPPER
  } group_t;

  bus_state_t  state;
  logic [15:0] address;

  // Decode an address
  function automatic group_t address_group(input logic [15:0] word_address);
    group_t result;
    result = G_NONE;
    if (word_address[1:0] == 2'b00) begin
      unique case (word_address[15:8])
        8'h00:   if (word_address[7:2] <= 6'(R_LAST_PAGE)) result = G_BASE;
        8'h01:   if (!word_address[7] && word_address[4:2] != 3'd7) result = G_PORT;
        8'h02:   if (word_address[4:2] != 3'd7) result = G_CHANNEL;
        8'h03:   if (word_address[7:2] <= 6'(R_OFFLOAD_COUNT)) result = G_UPPER;
        default: result = G_NONE;
      endcase
    end
    return result;
  endfunction

  // Fields of the address held for a read
  group_t     group;
  logic [5:0] index;
  logic [1:0] port;
  logic [2:0] counter;

  assign group   = address_group(address);
  assign index   = address[7:2];
  assign port    = address[6:5];
  assign counter = address[4:2];

  // Settings and snapshots
  logic [31:0] time_low_written;
  logic [5:0]  errors;
  logic [5:0]  errors_events;
  logic        errors_read;
  logic        write_refused;

  assign errors_events = {write_refused, error_channel_reset, error_walker_drop, error_dropped_frame,
                          error_uncorrectable, error_program_failure};
  assign errors_read   = state == B_EXECUTE && group == G_BASE && index == 6'(R_ERRORS);

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      errors <= '0;
    else
      errors <= (errors_read ? 6'd0 : errors) | errors_events;
  end

  // Light the error LED for a program failure, an uncorrectable sector or a dropped frame
  assign error_indicator = |errors[2:0];

  // Event counters
  // The counter word is used in B_READ, the fixed cycle in which it arrives, so its valid flag is not needed.
  logic [31:0] counter_data;

  /* verilator lint_off PINCONNECTEMPTY */
  counter_bank event_counters (
    .sys_clk, .sys_rst,
    .port_events, .channel_count_valid, .channel_count,
    .counters_clear, .replay_counters_clear,
    .read_valid(register_request_valid && register_request_ready), .read_ready(),
    .read_address(register_request_address),
    .read_data_valid(), .read_data(counter_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Select the addressed word
  // The read path is an AND-OR over every readable word with a registered one-hot select. The counter RAM is read
  // with the address of the request in the cycle it is taken, and its word arrives three cycles later, in B_READ.
  localparam int BASE_WORDS    = 18;
  localparam int UPPER_WORDS   = 3;
  localparam int LINK_FIRST    = BASE_WORDS;
  localparam int UPPER_FIRST   = LINK_FIRST + PORTS;
  localparam int COUNTER_WORD  = UPPER_FIRST + UPPER_WORDS;
  localparam int WORDS         = COUNTER_WORD + 1;

  logic [WORDS-1:0] select;
  logic [WORDS-1:0] select_next;
  logic [31:0]      words [WORDS];
  logic [63:0]      time_snapshot;
  logic [5:0]       errors_snapshot;

  always_comb begin
    select_next = '0;
    for (int i = 0; i < BASE_WORDS; i++)
      select_next[i] = group == G_BASE && index == 6'(i);
    for (int n = 0; n < PORTS; n++)
      select_next[LINK_FIRST + n] = group == G_PORT && port == 2'(n) && counter == 3'(PORT_EVENTS);
    for (int i = 0; i < UPPER_WORDS; i++)
      select_next[UPPER_FIRST + i] = group == G_UPPER && index == 6'(i);
    select_next[COUNTER_WORD] = (group == G_PORT && counter < 3'(PORT_EVENTS)) || group == G_CHANNEL;
  end

  always_comb begin
    words[R_ID]                = PAGE_MAGIC;
    words[R_VERSION]           = {16'd0, PAGE_FORMAT_VERSION};
    words[R_MODE]              = {30'd0, mode};
    words[R_STATUS]            = {24'd0, offload_active, index_valid, closing_index_written, power_fail_seen,
                                  replay_holding_off, ring_full, plls_locked, busy};
    words[R_TIME_LOW]          = time_snapshot[31:0];
    words[R_TIME_HIGH]         = time_snapshot[63:32];
    words[R_PPS_TIME_LOW]      = pps_time[31:0];
    words[R_PPS_TIME_HIGH]     = pps_time[63:32];
    words[R_REPLAY_START_LOW]  = replay_start_time[31:0];
    words[R_REPLAY_START_HIGH] = replay_start_time[63:32];
    words[R_REPLAY_LEAD]       = replay_lead;
    words[R_RECORDING]         = recording;
    words[R_PAGES_CLOSED]      = pages_closed;
    words[R_PAGES_PROGRAMMED]  = pages_programmed;
    words[R_PAGES_READ]        = pages_read;
    words[R_RING_PAGES_USED]   = ring_pages_used;
    words[R_ERRORS]            = {26'd0, errors_snapshot};
    words[R_LAST_PAGE]         = last_page;
    for (int n = 0; n < PORTS; n++)
      words[LINK_FIRST + n] = {30'd0, port_link[n]};
    words[UPPER_FIRST + R_WALKER_DROPS]  = walker_drops;
    words[UPPER_FIRST + R_OFFLOAD_START] = offload_start;
    words[UPPER_FIRST + R_OFFLOAD_COUNT] = offload_count;
    words[COUNTER_WORD]                  = counter_data;
  end

  logic [31:0] selected;

  always_comb begin
    selected = '0;
    for (int i = 0; i < WORDS; i++)
      selected |= words[i] & {32{select[i]}};
  end

  // Bus state machine
  // A write takes effect in the cycle after the request is taken. A read takes its snapshot of TIME or ERRORS
  // one cycle later, and its response follows three cycles after that.
  logic [$clog2(REFUSE_WAIT_CYCLES + 1)-1:0] wait_left;
  logic                                       refused_seen;
  logic                                       request_take;
  group_t                                     request_group;
  logic [5:0]                                 request_index;
  logic                                       writable;

  assign register_request_ready = state == B_IDLE && !sys_rst;
  assign request_take           = register_request_valid && register_request_ready;
  assign request_group          = address_group(register_request_address);
  assign request_index          = register_request_address[7:2];

  always_comb begin
    writable = 1'b0;
    if (request_group == G_BASE)
      writable = request_index == 6'(R_MODE) || request_index == 6'(R_TIME_LOW)
                 || request_index == 6'(R_TIME_HIGH) || request_index == 6'(R_REPLAY_START_LOW)
                 || request_index == 6'(R_REPLAY_START_HIGH) || request_index == 6'(R_REPLAY_LEAD);
    else if (request_group == G_UPPER)
      writable = request_index == 6'(R_OFFLOAD_START) || request_index == 6'(R_OFFLOAD_COUNT);
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      state                     <= B_IDLE;
      address                   <= '0;
      register_response_valid   <= 1'b0;
      register_response_data    <= '0;
      register_response_refused <= 1'b0;
      mode_write                <= 1'b0;
      mode_write_value          <= '0;
      time_set_valid            <= 1'b0;
      time_set_value            <= '0;
      time_low_written          <= '0;
      time_snapshot             <= '0;
      errors_snapshot           <= '0;
      select                    <= '0;
      replay_start_time         <= '0;
      replay_lead               <= REPLAY_LEAD_RESET;
      offload_start             <= '0;
      offload_count             <= '0;
      wait_left                 <= '0;
      refused_seen              <= 1'b0;
      write_refused             <= 1'b0;
    end else begin
      register_response_valid <= 1'b0;
      mode_write              <= 1'b0;
      time_set_valid          <= 1'b0;
      write_refused           <= 1'b0;

      unique case (state)
        B_IDLE: begin
          if (request_take) begin
            address                   <= register_request_address;
            register_response_data    <= '0;
            register_response_refused <= 1'b0;
            refused_seen              <= 1'b0;
            if (!register_request_write) begin
              state <= B_EXECUTE;
            end else if (!writable) begin
              register_response_refused <= 1'b1;
              state                     <= B_RESPOND;
            end else begin
              state <= B_RESPOND;
              unique case ({request_group == G_UPPER, 6'(request_index)})
                {1'b0, 6'(R_MODE)}: begin
                  mode_write       <= 1'b1;
                  mode_write_value <= register_request_data[1:0];
                  wait_left        <= ($bits(wait_left))'(REFUSE_WAIT_CYCLES);
                  state            <= B_WAIT;
                end
                {1'b0, 6'(R_TIME_LOW)}:          time_low_written <= register_request_data;
                {1'b0, 6'(R_TIME_HIGH)}: begin
                  time_set_valid <= 1'b1;
                  time_set_value <= {register_request_data, time_low_written};
                  wait_left      <= ($bits(wait_left))'(REFUSE_WAIT_CYCLES);
                  state          <= B_WAIT;
                end
                {1'b0, 6'(R_REPLAY_START_LOW)}:  replay_start_time[31:0]  <= register_request_data;
                {1'b0, 6'(R_REPLAY_START_HIGH)}: replay_start_time[63:32] <= register_request_data;
                {1'b0, 6'(R_REPLAY_LEAD)}:       replay_lead              <= register_request_data;
                {1'b1, 6'(R_OFFLOAD_START)}:     offload_start            <= register_request_data;
                default:                         offload_count            <= register_request_data;
              endcase
            end
          end
        end

        B_EXECUTE: begin
          select <= select_next;
          if (group == G_BASE && index == 6'(R_TIME_LOW))
            time_snapshot <= time_now;
          if (errors_read)
            errors_snapshot <= errors;
          state <= B_FETCH;
        end

        B_FETCH: state <= B_READ;

        B_READ: begin
          register_response_data  <= selected;
          register_response_valid <= 1'b1;
          state                   <= B_IDLE;
        end

        // Give the manager or the time base its cycles to refuse
        B_WAIT: begin
          if (mode_write_refused || time_set_refused)
            refused_seen <= 1'b1;
          if (wait_left != '0) begin
            wait_left <= wait_left - 1'b1;
          end else begin
            register_response_refused <= refused_seen || mode_write_refused || time_set_refused;
            state                     <= B_RESPOND;
          end
        end

        B_RESPOND: begin
          register_response_valid <= 1'b1;
          write_refused           <= register_response_refused;
          state                   <= B_IDLE;
        end

        default: state <= B_IDLE;
      endcase
    end
  end

  // Clear counters when a mode starts. A recording's counts start at the accepted record write, where RECORDING
  // increments, so that the erases of its preparation are counted with it.
  logic [1:0]  mode_last;
  logic [31:0] recording_last;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      mode_last             <= MODE_IDLE;
      recording_last        <= '0;
      counters_clear        <= 1'b0;
      replay_counters_clear <= 1'b0;
    end else begin
      mode_last             <= mode;
      recording_last        <= recording;
      counters_clear        <= recording != recording_last;
      replay_counters_clear <= mode_last == MODE_IDLE && (mode == MODE_REPLAY || mode == MODE_OFFLOAD);
    end
  end

endmodule
