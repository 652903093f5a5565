// ONFI target model, asynchronous SDR

`timescale 1ns / 1ps

module onfi_target_model #(
  parameter string NAME            = "onfi",
  parameter int    CHANNEL         = 0,

  // Geometry, reduced by default
  parameter int    LUNS            = 4,
  parameter int    BLOCKS_PER_LUN  = 16,
  parameter int    PAGES_PER_BLOCK = 4,
  parameter int    PAGE_BYTES      = 16384,
  parameter int    SPARE_BYTES     = 1952,
  parameter int    CODEWORD_BYTES  = 1066,
  parameter int    CODEWORDS       = 16,

  // Array times in ns (assumed figures), multiplied by TIME_SCALE; tDBSY and tFEAT are not scaled
  parameter real   TIME_SCALE      = 1.0,
  parameter real   T_PROG          = 1.6e6,
  parameter real   T_R             = 90.0e3,
  parameter real   T_BERS          = 6.0e6,
  parameter real   T_RST_IDLE      = 5.0e3,
  parameter real   T_RST_PROGRAM   = 10.0e3,
  parameter real   T_RST_ERASE     = 500.0e3,
  parameter real   T_DBSY          = 1.0e3,
  parameter real   T_FEAT          = 1.0e3,

  // Board: FPGA pad to target for WE# and RE#, for CE#, CLE, ALE and DQ, and target to FPGA pad for DQ
  parameter real   STROBE_DELAY    = 0.0,
  parameter real   SIGNAL_DELAY    = 0.0,
  parameter real   OUTPUT_DELAY    = 0.0,

  parameter bit    PULLUP          = 1'b1,
  parameter bit    STOP_ON_ERROR   = 1'b1,
  parameter int    SEED            = 1,
  parameter logic [39:0] ID_BYTES  = 40'h00_1D_4C_94_53
) (
  input  logic       ce_n,
  input  logic       cle,
  input  logic       ale,
  input  logic       we_n,
  input  logic       re_n,
  input  logic       wp_n,
  inout  wire  [7:0] dq,
  inout  wire        rb_n
);

  localparam int PAGE_TOTAL     = PAGE_BYTES + SPARE_BYTES;
  localparam int BAD_BLOCK_BYTE = PAGE_BYTES;
  localparam real NEVER         = -1.0e12;

  // Checks
  typedef enum int {
    CHECK_TWP, CHECK_TWH, CHECK_TWC, CHECK_TRP, CHECK_TREH, CHECK_TRC, CHECK_TCLS, CHECK_TCLH, CHECK_TALS,
    CHECK_TALH, CHECK_TCS, CHECK_TCH, CHECK_TDS, CHECK_TDH, CHECK_TWB, CHECK_TWHR, CHECK_TRR, CHECK_TADL,
    CHECK_TRHW, CHECK_TCCS, CHECK_TCLR, CHECK_TAR, CHECK_CONTENTION, CHECK_LATCH, CHECK_SEQUENCE, CHECK_BUSY,
    CHECK_ADDRESS, CHECK_NOT_ERASED, CHECK_PAGE_ORDER, CHECK_BLOCK_STATE, CHECK_MULTI_PLANE, CHECK_COUNT
  } check_t;

  localparam string CHECK_NAMES [CHECK_COUNT] = '{
    "tWP", "tWH", "tWC", "tRP", "tREH", "tRC", "tCLS", "tCLH", "tALS",
    "tALH", "tCS", "tCH", "tDS", "tDH", "tWB", "tWHR", "tRR", "tADL",
    "tRHW", "tCCS", "tCLR", "tAR", "bus contention", "latch", "command sequence", "busy LUN",
    "address", "program of a non-erased page", "page order", "block state", "multi-plane"
  };

  // Messages per check before the rest are only counted
  localparam int PRINT_LIMIT = 20;

  int  check_count [CHECK_COUNT];
  int  error_total;
  bit  stop_on_error;
  bit  trace;

  function automatic string now_text();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  function automatic void violation(input check_t check, input string message);
    check_count[check]++;
    error_total++;
    if (check_count[check] <= PRINT_LIMIT)
      $display("%s: %s ERROR %s: %s", now_text(), NAME, CHECK_NAMES[check], message);
    if (check_count[check] == PRINT_LIMIT)
      $display("%s: %s further %s violations are counted without a message", now_text(), NAME, CHECK_NAMES[check]);
    if (stop_on_error)
      $fatal(1, "%s: stopped on the %s check", NAME, CHECK_NAMES[check]);
  endfunction

  function automatic void note(input string message);
    if (trace)
      $display("%s: %s %s", now_text(), NAME, message);
  endfunction

  // Violations of one check, by its name in the messages
  function automatic int count_of(input string check_name);
    for (int i = 0; i < CHECK_COUNT; i++)
      if (CHECK_NAMES[i] == check_name)
        return check_count[i];
    $fatal(1, "%s: no check named %s", NAME, check_name);
    return 0;
  endfunction

  function automatic void set_stop_on_error(input bit stop);
    stop_on_error = stop;
  endfunction

  function automatic int errors();
    return error_total;
  endfunction

  // Timing mode figures in ns: mode 0 from ONFI, mode 5 as in the ONFI interface timing budget
  typedef enum int {
    T_WP, T_WH, T_WC, T_RP, T_REH, T_RC, T_CLS, T_CLH, T_ALS, T_ALH, T_CS, T_CH, T_DS, T_DH, T_WB, T_WHR, T_RR,
    T_ADL, T_RHW, T_CCS, T_CLR, T_AR, T_REA, T_RHOH, T_RLOH, T_CEA, TIMING_COUNT
  } timing_t;

  localparam real MODE0 [TIMING_COUNT] = '{
    50.0, 30.0, 100.0, 50.0, 30.0, 100.0, 50.0, 20.0, 50.0, 20.0, 70.0, 20.0, 40.0, 20.0, 200.0, 120.0, 40.0,
    400.0, 200.0, 500.0, 20.0, 25.0, 40.0, 0.0, 0.0, 100.0
  };

  localparam real MODE5 [TIMING_COUNT] = '{
    10.0, 7.0, 20.0, 10.0, 7.0, 20.0, 10.0, 5.0, 10.0, 5.0, 15.0, 5.0, 7.0, 5.0, 100.0, 80.0, 20.0,
    400.0, 100.0, 500.0, 10.0, 10.0, 16.0, 15.0, 5.0, 25.0
  };

  int timing_mode;

  function automatic real t(input timing_t which);
    return (timing_mode == 5) ? MODE5[which] : MODE0[which];
  endfunction

  // Fail when less than the minimum has passed since an event
  function automatic void minimum(input check_t check, input timing_t which, input real since, input string what);
    if (since > NEVER && $realtime - since < t(which) - 0.0005)
      violation(check, $sformatf("%s after %0.3f ns, mode %0d needs %0.3f ns", what, $realtime - since, timing_mode,
                                 t(which)));
  endfunction

  // Random numbers, reproducible by seed
  longint unsigned junk_state;

  function automatic longint unsigned mix(input longint unsigned x);
    x = x ^ (x >> 33);
    x = x * 64'hFF51_AFD7_ED55_8CCD;
    x = x ^ (x >> 33);
    x = x * 64'hC4CE_B9FE_1A85_EC53;
    return x ^ (x >> 33);
  endfunction

  function automatic longint unsigned next_random(inout longint unsigned state);
    state = state + 64'h9E37_79B9_7F4A_7C15;
    return mix(state);
  endfunction

  // Array contents: absent pages are erased
  typedef enum byte {PAGE_ERASED, PAGE_PROGRAMMED, PAGE_UNDEFINED, PAGE_FAILED} page_state_t;

  bit [7:0]    page_store [int][];
  page_state_t page_states [int];
  int          block_top_page [int];
  bit          block_cut_short [int];
  bit          bad_blocks [int];
  bit          program_failures [int];
  bit          erase_failures [int];
  int          read_counts [int];

  // Injected read errors
  int  codeword_errors;
  real raw_ber;
  bit  errors_on_erased;
  int  targeted_errors [int];

  function automatic int page_index(input int lun, input int block, input int page);
    return (lun * BLOCKS_PER_LUN + block) * PAGES_PER_BLOCK + page;
  endfunction

  function automatic int block_index(input int lun, input int block);
    return lun * BLOCKS_PER_LUN + block;
  endfunction

  function automatic page_state_t state_of(input int lun, input int block, input int page);
    int index;
    index = page_index(lun, block, page);
    return page_states.exists(index) ? page_states[index] : PAGE_ERASED;
  endfunction

  // State of a page by name: erased, programmed, undefined or failed
  function automatic string page_state(input int lun, input int block, input int page);
    case (state_of(lun, block, page))
      PAGE_PROGRAMMED: return "programmed";
      PAGE_UNDEFINED:  return "undefined";
      PAGE_FAILED:     return "failed";
      default:         return "erased";
    endcase
  endfunction

  function automatic bit [7:0] peek(input int lun, input int block, input int page, input int column);
    int index;
    index = page_index(lun, block, page);
    return page_store.exists(index) ? page_store[index][column] : 8'hFF;
  endfunction

  function automatic void poke(input int lun, input int block, input int page, input int column, input bit [7:0] value);
    int index;
    index = page_index(lun, block, page);
    if (!page_store.exists(index)) begin
      page_store[index] = new[PAGE_TOTAL];
      for (int i = 0; i < PAGE_TOTAL; i++)
        page_store[index][i] = 8'hFF;
      page_states[index] = PAGE_PROGRAMMED;
    end
    page_store[index][column] = value;
  endfunction

  // State of a block: good, cut short (last erase aborted or failed) or bad
  function automatic string block_state(input int lun, input int block);
    int index;
    index = block_index(lun, block);
    if (bad_blocks.exists(index))
      return "bad";
    if (block_cut_short.exists(index))
      return "cut short";
    return "good";
  endfunction

  function automatic void mark_bad_block(input int lun, input int block);
    bad_blocks[block_index(lun, block)] = 1'b1;
    poke(lun, block, 0, BAD_BLOCK_BYTE, 8'h00);
  endfunction

  function automatic void inject_program_failure(input int lun, input int block, input int page);
    program_failures[page_index(lun, block, page)] = 1'b1;
  endfunction

  function automatic void inject_erase_failure(input int lun, input int block);
    erase_failures[block_index(lun, block)] = 1'b1;
  endfunction

  function automatic void set_codeword_errors(input int count);
    codeword_errors = count;
  endfunction

  function automatic void set_raw_ber(input real probability);
    raw_ber = probability;
  endfunction

  // Errors in one codeword of the next read of one page, on top of the general ones
  function automatic void inject_read_errors(input int lun, input int block, input int page, input int codeword,
                                             input int count);
    targeted_errors[page_index(lun, block, page) * CODEWORDS + codeword] = count;
  endfunction

  // Statistics
  int program_count;
  int erase_count;
  int read_count;
  int reset_count;
  int bits_flipped;

  // LUN state
  typedef enum int {OP_NONE, OP_READ, OP_PROGRAM, OP_ERASE, OP_RESET, OP_DBSY, OP_FEATURES} lun_op_t;

  lun_op_t  lun_op [LUNS];
  bit       lun_busy [LUNS];
  bit [LUNS-1:0] lun_busy_pin;
  int       lun_generation [LUNS];
  real      lun_ready_time [LUNS];
  bit [1:0] lun_fail [LUNS];
  int       lun_plane [LUNS];
  int       lun_column [LUNS];
  bit       queued [LUNS][2];
  int       queued_row [LUNS][2];
  int       busy_row [LUNS][2];
  bit       busy_plane [LUNS][2];
  bit [7:0] page_register [LUNS * 2][];

  function automatic bit lun_is_busy(input int lun);
    return lun_busy[lun];
  endfunction

  // Operation of a LUN by name: none, read, program, erase, reset, dbsy or features
  function automatic string lun_operation(input int lun);
    case (lun_op[lun])
      OP_READ:     return "read";
      OP_PROGRAM:  return "program";
      OP_ERASE:    return "erase";
      OP_RESET:    return "reset";
      OP_DBSY:     return "dbsy";
      OP_FEATURES: return "features";
      default:     return "none";
    endcase
  endfunction

  // Pins after the board delays
  logic ce_d, cle_d, ale_d, we_d, re_d;
  logic [7:0] dq_host;
  logic [7:0] out_value;
  logic       out_enable;
  logic       rb_low;

  assign dq   = out_enable ? out_value : 'z;
  assign rb_n = rb_low ? 1'b0 : 1'bz;

  if (PULLUP) begin : board_pullup
    pullup (rb_n);
  end

  // Board delays, from the parameters or from +onfi_strobe_delay=<ns>, +onfi_signal_delay=<ns> and
  // +onfi_output_delay=<ns>
  real strobe_delay;
  real signal_delay;
  real output_delay;

  initial begin
    strobe_delay = STROBE_DELAY;
    signal_delay = SIGNAL_DELAY;
    output_delay = OUTPUT_DELAY;
    void'($value$plusargs("onfi_strobe_delay=%f", strobe_delay));
    void'($value$plusargs("onfi_signal_delay=%f", signal_delay));
    void'($value$plusargs("onfi_output_delay=%f", output_delay));
  end

  // Delay lines. Forked calls take automatic locals only, because Verilator evaluates other arguments (and the
  // right side of a delayed assignment) only when the change happens.
  typedef enum int {PIN_CE, PIN_CLE, PIN_ALE, PIN_WE, PIN_RE, PIN_DQ, PIN_RB} pin_t;

  task automatic pin_after(input pin_t pin, input bit [7:0] value, input real delay);
    #(delay);
    case (pin)
      PIN_CE:  ce_d    = value[0];
      PIN_CLE: cle_d   = value[0];
      PIN_ALE: ale_d   = value[0];
      PIN_WE:  we_d    = value[0];
      PIN_RE:  re_d    = value[0];
      PIN_DQ:  dq_host = value;
      default: rb_low  = value[0];
    endcase
  endtask

  task automatic delay_pin(input pin_t pin, input bit [7:0] value, input real delay);
    fork
      pin_after(pin, value, delay);
    join_none
  endtask

  always @(ce_n) delay_pin(PIN_CE, {7'd0, ce_n}, signal_delay);
  always @(cle)  delay_pin(PIN_CLE, {7'd0, cle}, signal_delay);
  always @(ale)  delay_pin(PIN_ALE, {7'd0, ale}, signal_delay);
  always @(we_n) delay_pin(PIN_WE, {7'd0, we_n}, strobe_delay);
  always @(re_n) delay_pin(PIN_RE, {7'd0, re_n}, strobe_delay);
  always @(dq)
    if (!out_enable)
      delay_pin(PIN_DQ, dq, signal_delay);

  always @(lun_busy_pin) delay_pin(PIN_RB, {7'd0, |lun_busy_pin}, output_delay);

  // Event times at the target pins
  real we_fall, we_rise, re_fall, re_rise, ce_fall, cle_change, ale_change, cle_fall, ale_fall, dq_change;
  real busy_rise, address_rise, ccs_start;
  bit  we_latched;
  bit  first_data_after_address;
  bit  ccs_pending_read;
  bit  ccs_pending_write;

  // Command sequence
  typedef enum int {OUT_NONE, OUT_STATUS, OUT_STATUS_ENHANCED, OUT_DATA, OUT_ID, OUT_FEATURES} output_mode_t;

  bit [7:0]     command;
  bit           command_open;
  int           address_count;
  bit [7:0]     address_bytes [6];
  int           data_count;
  bit [7:0]     feature_address;
  bit [7:0]     feature_data [4];
  bit [7:0]     features [256][4];
  output_mode_t output_mode;
  int           selected_lun;
  int           status_plane;
  int           output_index;
  bit           reset_seen;
  int           program_lun;
  int           program_plane;
  int           next_timing_mode;
  bit           erase_fresh;

  real   time_scale;
  real   erase_time_scale;
  string plusarg_prefix;

  function automatic void set_time_scale(input real scale);
    time_scale       = scale;
    erase_time_scale = scale;
  endfunction

  // Sequence log: one entry per command sequence, commands as "80h", address cycles as "a00", data cycles as
  // "d05" (runs of more than 8 as "d*17056") and RE# cycles as "r*1"
  bit       log_enabled;
  string    sequence_log [$];
  int       sequence_lun [$];
  string    entry_text;
  bit [7:0] entry_command;
  bit [7:0] entry_addresses [$];
  bit [7:0] entry_data [$];
  int       entry_data_count;
  int       entry_read_count;

  function automatic void log_sequences(input bit enable);
    log_enabled = enable;
  endfunction

  function automatic void clear_sequences();
    sequence_log.delete();
    sequence_lun.delete();
    entry_text = "";
    entry_addresses.delete();
    entry_data.delete();
    entry_data_count = 0;
    entry_read_count = 0;
  endfunction

  function automatic void flush_runs();
    if (entry_data_count > 8) begin
      entry_text = {entry_text, $sformatf(" d*%0d", entry_data_count)};
    end else begin
      foreach (entry_data[i])
        entry_text = {entry_text, $sformatf(" d%02h", entry_data[i])};
    end
    if (entry_read_count > 0)
      entry_text = {entry_text, $sformatf(" r*%0d", entry_read_count)};
    entry_data.delete();
    entry_data_count = 0;
    entry_read_count = 0;
  endfunction

  // Close the open entry, noting the LUN of its first row address (-1 for none)
  function automatic void close_sequence();
    int first;
    int lun;
    flush_runs();
    if (entry_text.len() == 0)
      return;
    first = (entry_command inside {8'h00, 8'h06, 8'h80, 8'h81}) ? 2 :
            (entry_command inside {8'h60, 8'h78, 8'hFA}) ? 0 : -1;
    lun = (first >= 0 && entry_addresses.size() >= first + 3) ? int'(entry_addresses[first + 2][4:3]) : -1;
    sequence_log.push_back(entry_text.substr(1, entry_text.len() - 1));
    sequence_lun.push_back(lun);
    entry_text = "";
    entry_addresses.delete();
  endfunction

  function automatic void log_cycle(input bit is_command, input bit [7:0] value, input bit opens);
    if (!log_enabled)
      return;
    if (opens)
      close_sequence();
    flush_runs();
    if (is_command) begin
      if (entry_text.len() == 0)
        entry_command = value;
      entry_text = {entry_text, $sformatf(" %02hh", value)};
    end else begin
      entry_addresses.push_back(value);
      entry_text = {entry_text, $sformatf(" a%02h", value)};
    end
  endfunction

  function automatic void log_data(input bit [7:0] value);
    if (!log_enabled)
      return;
    if (entry_read_count > 0)
      flush_runs();
    if (entry_data_count < 8)
      entry_data.push_back(value);
    entry_data_count++;
  endfunction

  function automatic void log_read();
    if (!log_enabled)
      return;
    if (entry_data_count > 0)
      flush_runs();
    entry_read_count++;
  endfunction

  function automatic void parse_rows(input string name, input int kind);
    string text;
    string item;
    int    start;
    int    row;
    if (!$value$plusargs({name, "=%s"}, text))
      return;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ",") begin
        item = text.substr(start, i - 1);
        row  = item.atohex();
        case (kind)
          0: inject_program_failure(row[20:19], row[18:8], row[7:0]);
          1: inject_erase_failure(row[20:19], row[18:8]);
          default: mark_bad_block(row[20:19], row[18:8]);
        endcase
        start = i + 1;
      end
    end
  endfunction

  initial begin
    real value;
    int  count;
    stop_on_error = STOP_ON_ERROR;
    trace         = 1'b0;
    if ($test$plusargs("onfi_no_stop"))
      stop_on_error = 1'b0;
    if ($test$plusargs("onfi_trace"))
      trace = 1'b1;
    time_scale = TIME_SCALE;
    if ($value$plusargs("onfi_time_scale=%f", value))
      time_scale = value;

    // Scale tBERS apart from the other array times, so that a test can make erases long against programs
    erase_time_scale = time_scale;
    if ($value$plusargs("onfi_erase_time_scale=%f", value))
      erase_time_scale = value;
    junk_state = mix(64'(SEED) * 64'h100 + 64'(CHANNEL));
    error_total = 0;
    for (int i = 0; i < CHECK_COUNT; i++)
      check_count[i] = 0;
    codeword_errors  = 0;
    raw_ber          = 0.0;
    errors_on_erased = 1'b0;
    plusarg_prefix = $sformatf("onfi%0d_", CHANNEL);
    log_enabled = log_enabled || $test$plusargs("onfi_sequence_log");
    entry_text       = "";
    entry_command    = 8'h00;
    entry_data_count = 0;
    entry_read_count = 0;
    if ($value$plusargs("onfi_codeword_errors=%d", count))
      codeword_errors = count;
    if ($value$plusargs({plusarg_prefix, "codeword_errors=%d"}, count))
      codeword_errors = count;
    if ($value$plusargs("onfi_ber=%f", value))
      raw_ber = value;
    if ($value$plusargs({plusarg_prefix, "ber=%f"}, value))
      raw_ber = value;
    parse_rows({plusarg_prefix, "fail_program"}, 0);
    parse_rows({plusarg_prefix, "fail_erase"}, 1);
    parse_rows({plusarg_prefix, "bad_block"}, 2);

    program_count = 0;
    erase_count   = 0;
    read_count    = 0;
    reset_count   = 0;
    bits_flipped  = 0;
    lun_busy_pin = '0;
    for (int l = 0; l < LUNS; l++) begin
      lun_op[l]         = OP_NONE;
      lun_busy[l]       = 1'b0;
      lun_generation[l] = 0;
      lun_ready_time[l] = NEVER;
      lun_fail[l]       = '0;
      lun_plane[l]      = 0;
      lun_column[l]     = 0;
      for (int p = 0; p < 2; p++) begin
        queued[l][p]     = 1'b0;
        queued_row[l][p] = 0;
        busy_row[l][p]   = 0;
        busy_plane[l][p] = 1'b0;
      end
    end
    for (int r = 0; r < LUNS * 2; r++) begin
      page_register[r] = new[PAGE_TOTAL];
      for (int i = 0; i < PAGE_TOTAL; i++)
        page_register[r][i] = 8'hFF;
    end
    for (int a = 0; a < 256; a++)
      for (int b = 0; b < 4; b++)
        features[a][b] = 8'h00;

    we_fall      = NEVER;
    we_rise      = NEVER;
    re_fall      = NEVER;
    re_rise      = NEVER;
    ce_fall      = NEVER;
    cle_change   = NEVER;
    ale_change   = NEVER;
    cle_fall     = NEVER;
    ale_fall     = NEVER;
    dq_change    = NEVER;
    busy_rise    = NEVER;
    address_rise = NEVER;
    ccs_start    = NEVER;
    we_latched   = 1'b0;
    first_data_after_address = 1'b0;
    ccs_pending_read  = 1'b0;
    ccs_pending_write = 1'b0;
    command       = 8'h00;
    command_open  = 1'b0;
    address_count = 0;
    data_count    = 0;
    output_mode   = OUT_NONE;
    selected_lun  = 0;
    status_plane  = -1;
    output_index  = 0;
    reset_seen    = 1'b0;
    program_lun   = 0;
    program_plane = 0;
    timing_mode   = 0;
    next_timing_mode = 0;
    out_value     = 8'h00;
    out_enable    = 1'b0;
    erase_fresh   = 1'b0;
    ce_d          = 1'b1;
    cle_d         = 1'b0;
    ale_d         = 1'b0;
    we_d          = 1'b1;
    re_d          = 1'b1;
    dq_host       = 8'h00;
    rb_low        = 1'b0;
  end

  // Array operations
  function automatic void fill_junk(input int index);
    page_store[index] = new[PAGE_TOTAL];
    for (int i = 0; i < PAGE_TOTAL; i++)
      page_store[index][i] = 8'(next_random(junk_state));
  endfunction

  function automatic void flip_bit(input int reg_index, input int bit_position);
    page_register[reg_index][bit_position / 8][bit_position % 8] ^= 1'b1;
    bits_flipped++;
  endfunction

  // Copy a page into its plane register and add the injected bit errors
  function automatic void load_register(input int lun, input int plane, input int row);
    int index;
    int reg_index;
    int block;
    int page;
    longint unsigned state;
    bit stored;
    block     = row[18:8];
    page      = row[7:0];
    index     = page_index(lun, block, page);
    reg_index = lun * 2 + plane;
    stored    = page_store.exists(index);
    for (int i = 0; i < PAGE_TOTAL; i++)
      page_register[reg_index][i] = stored ? page_store[index][i] : 8'hFF;

    if (!read_counts.exists(index))
      read_counts[index] = 0;
    read_counts[index]++;
    if (!stored && !errors_on_erased)
      return;

    state = mix(64'(SEED) ^ (64'(CHANNEL) << 56) ^ (64'(index) << 20) ^ 64'(read_counts[index]));
    for (int c = 0; c < CODEWORDS; c++) begin
      int count;
      int positions [$];
      count = codeword_errors;
      if (targeted_errors.exists(index * CODEWORDS + c)) begin
        count += targeted_errors[index * CODEWORDS + c];
        targeted_errors.delete(index * CODEWORDS + c);
      end
      while (positions.size() < count && positions.size() < CODEWORD_BYTES * 8) begin
        int position;
        bit seen;
        position = int'(next_random(state) % 64'(CODEWORD_BYTES * 8));
        seen = 1'b0;
        foreach (positions[k])
          if (positions[k] == position)
            seen = 1'b1;
        if (!seen)
          positions.push_back(position);
      end
      foreach (positions[k])
        flip_bit(reg_index, c * CODEWORD_BYTES * 8 + positions[k]);
    end

    // Raw bit errors over the codeword area, by geometric gaps
    if (raw_ber > 0.0) begin
      longint position;
      position = -1;
      forever begin
        real u;
        u = (real'(next_random(state) >> 11) + 1.0) / 9007199254740993.0;
        position += 1 + longint'($floor($ln(u) / $ln(1.0 - raw_ber)));
        if (position >= longint'(CODEWORDS * CODEWORD_BYTES * 8))
          break;
        flip_bit(reg_index, int'(position));
      end
    end
  endfunction

  function automatic void do_program(input int lun, input int plane, input int row);
    int index;
    int block;
    int page;
    int bindex;
    block  = row[18:8];
    page   = row[7:0];
    index  = page_index(lun, block, page);
    bindex = block_index(lun, block);
    program_count++;
    if (!wp_n || bad_blocks.exists(bindex) || program_failures.exists(index)) begin
      lun_fail[lun][plane] = 1'b1;
      if (program_failures.exists(index))
        program_failures.delete(index);
      if (!bad_blocks.exists(bindex)) begin
        fill_junk(index);
        page_states[index] = PAGE_FAILED;
      end
      note($sformatf("program of LUN %0d block %0d page %0d failed", lun, block, page));
      return;
    end
    page_store[index] = new[PAGE_TOTAL];
    for (int i = 0; i < PAGE_TOTAL; i++)
      page_store[index][i] = page_register[lun * 2 + plane][i];
    page_states[index] = PAGE_PROGRAMMED;
    note($sformatf("programmed LUN %0d block %0d page %0d", lun, block, page));
  endfunction

  function automatic void do_erase(input int lun, input int block);
    int bindex;
    int plane;
    bindex = block_index(lun, block);
    plane  = block % 2;
    erase_count++;
    if (!wp_n || bad_blocks.exists(bindex) || erase_failures.exists(bindex)) begin
      lun_fail[lun][plane] = 1'b1;
      if (erase_failures.exists(bindex)) begin
        erase_failures.delete(bindex);
        block_cut_short[bindex] = 1'b1;
      end
      note($sformatf("erase of LUN %0d block %0d failed", lun, block));
      return;
    end
    for (int p = 0; p < PAGES_PER_BLOCK; p++) begin
      page_store.delete(page_index(lun, block, p));
      page_states.delete(page_index(lun, block, p));
    end
    block_top_page.delete(bindex);
    block_cut_short.delete(bindex);
    note($sformatf("erased LUN %0d block %0d", lun, block));
  endfunction

  // An aborted program leaves its page undefined, and an aborted erase leaves some pages of the block erased
  function automatic void abort_operation(input int lun);
    for (int p = 0; p < 2; p++) begin
      if (!busy_plane[lun][p])
        continue;
      if (lun_op[lun] == OP_PROGRAM) begin
        int index;
        index = page_index(lun, busy_row[lun][p][18:8], busy_row[lun][p][7:0]);
        fill_junk(index);
        page_states[index] = PAGE_UNDEFINED;
        note($sformatf("program of LUN %0d row 0x%06h aborted", lun, busy_row[lun][p]));
      end else if (lun_op[lun] == OP_ERASE) begin
        int block;
        block = busy_row[lun][p][18:8];
        for (int g = 0; g < PAGES_PER_BLOCK; g++) begin
          int index;
          index = page_index(lun, block, g);
          if (next_random(junk_state) % 2 == 0) begin
            page_store.delete(index);
            page_states.delete(index);
          end else begin
            fill_junk(index);
            page_states[index] = PAGE_UNDEFINED;
          end
        end
        block_cut_short[block_index(lun, block)] = 1'b1;
        note($sformatf("erase of LUN %0d block %0d aborted", lun, block));
      end
    end
  endfunction

  // Operation end
  function automatic void complete(input int lun);
    case (lun_op[lun])
      OP_READ:
        for (int p = 0; p < 2; p++)
          if (busy_plane[lun][p])
            load_register(lun, p, busy_row[lun][p]);
      OP_PROGRAM:
        for (int p = 0; p < 2; p++)
          if (busy_plane[lun][p])
            do_program(lun, p, busy_row[lun][p]);
      OP_ERASE:
        for (int p = 0; p < 2; p++)
          if (busy_plane[lun][p])
            do_erase(lun, busy_row[lun][p][18:8]);
      OP_FEATURES:
        timing_mode = next_timing_mode;
      default: ;
    endcase
    lun_op[lun]       = OP_NONE;
    lun_busy[lun]     = 1'b0;
    lun_busy_pin[lun] = 1'b0;
    lun_ready_time[lun] = $realtime;
    busy_plane[lun][0] = 1'b0;
    busy_plane[lun][1] = 1'b0;
  endfunction

  // Start a busy period. R/B# falls at the latest moment that tWB allows.
  // Forked calls take automatic locals only, because Verilator evaluates other arguments when the child starts
  task automatic start_busy(input int lun, input lun_op_t op, input real duration);
    int  generation;
    real busy_delay;
    lun_generation[lun]++;
    generation    = lun_generation[lun];
    busy_delay    = t(T_WB) - 0.001;
    lun_op[lun]   = op;
    lun_busy[lun] = 1'b1;
    busy_rise     = $realtime;
    fork
      busy_pin_after(lun, generation, busy_delay);
      complete_after(lun, generation, duration);
    join_none
  endtask

  task automatic busy_pin_after(input int lun, input int generation, input real delay);
    #(delay);
    if (lun_generation[lun] == generation && lun_busy[lun])
      lun_busy_pin[lun] = 1'b1;
  endtask

  task automatic complete_after(input int lun, input int generation, input real delay);
    #(delay);
    if (lun_generation[lun] == generation)
      complete(lun);
  endtask

  // Commands
  function automatic int row_from_address(input int first);
    return {address_bytes[first + 2], address_bytes[first + 1], address_bytes[first]};
  endfunction

  function automatic bit row_valid(input int row);
    if (row[23:21] != '0 || int'(row[20:19]) >= LUNS || int'(row[18:8]) >= BLOCKS_PER_LUN ||
        int'(row[7:0]) >= PAGES_PER_BLOCK) begin
      violation(CHECK_ADDRESS, $sformatf("row 0x%06h outside %0d LUNs, %0d blocks, %0d pages", row, LUNS,
                                         BLOCKS_PER_LUN, PAGES_PER_BLOCK));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit column_valid(input int column);
    if (column >= PAGE_TOTAL) begin
      violation(CHECK_ADDRESS, $sformatf("column %0d beyond the %0d-byte page", column, PAGE_TOTAL));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit lun_free(input int lun, input string what);
    if (lun_busy[lun]) begin
      violation(CHECK_BUSY, $sformatf("%s to LUN %0d while it is busy", what, lun));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic int addresses_expected(input bit [7:0] code);
    case (code)
      8'h00, 8'h06, 8'h80, 8'h81: return 5;
      8'h05:                      return 2;
      8'h85:                      return 2;
      8'h60, 8'h78, 8'hFA:        return 3;
      8'h90, 8'hEF, 8'hEE:        return 1;
      default:                    return 0;
    endcase
  endfunction

  // The open sequence still waits for address cycles or SET FEATURES parameters. 00h alone is complete, because
  // it returns the selected LUN to data output.
  function automatic bit sequence_incomplete();
    if (!command_open)
      return 1'b0;
    if (command == 8'h00)
      return address_count != 0 && address_count < 5;
    if (command == 8'hEF)
      return address_count < 1 || data_count < 4;
    return address_count < addresses_expected(command);
  endfunction

  function automatic string sequence_state();
    if (command == 8'hEF && address_count == 1)
      return $sformatf("%0d of the 4 parameters of EFh", data_count);
    return $sformatf("%0d of the %0d address cycles of %02hh", address_count,
                     (command == 8'h00) ? 5 : addresses_expected(command), command);
  endfunction

  function automatic void clear_queue(input int lun);
    queued[lun][0] = 1'b0;
    queued[lun][1] = 1'b0;
  endfunction

  task automatic reset_target();
    real longest;
    longest = T_RST_IDLE;
    reset_count++;
    for (int l = 0; l < LUNS; l++) begin
      if (lun_busy[l] && lun_op[l] == OP_PROGRAM && T_RST_PROGRAM > longest)
        longest = T_RST_PROGRAM;
      if (lun_busy[l] && lun_op[l] == OP_ERASE && T_RST_ERASE > longest)
        longest = T_RST_ERASE;
      if (lun_busy[l])
        abort_operation(l);
      lun_fail[l] = '0;
      clear_queue(l);
    end
    timing_mode      = 0;
    next_timing_mode = 0;
    output_mode      = OUT_NONE;
    note("RESET");
    for (int l = 0; l < LUNS; l++)
      start_busy(l, OP_RESET, longest * time_scale);
  endtask

  task automatic reset_lun(input int lun);
    real duration;
    duration = T_RST_IDLE;
    reset_count++;
    if (lun_busy[lun] && lun_op[lun] == OP_PROGRAM)
      duration = T_RST_PROGRAM;
    if (lun_busy[lun] && lun_op[lun] == OP_ERASE)
      duration = T_RST_ERASE;
    if (lun_busy[lun])
      abort_operation(lun);
    lun_fail[lun] = '0;
    clear_queue(lun);
    note($sformatf("RESET LUN %0d", lun));
    start_busy(lun, OP_RESET, duration * time_scale);
  endtask

  // Check a plane for a program and queue it
  function automatic bit queue_program_plane(input int lun, input int plane, input int row);
    int other;
    int block;
    int page;
    int bindex;
    page_state_t state;
    other  = 1 - plane;
    block  = row[18:8];
    page   = row[7:0];
    bindex = block_index(lun, block);
    state  = state_of(lun, block, page);
    if (queued[lun][plane]) begin
      violation(CHECK_MULTI_PLANE, $sformatf("plane %0d of LUN %0d queued twice", plane, lun));
      return 1'b0;
    end
    if (queued[lun][other] && queued_row[lun][other][7:0] != row[7:0]) begin
      violation(CHECK_MULTI_PLANE, $sformatf("two-plane program to pages %0d and %0d, which differ",
                                             queued_row[lun][other][7:0], page));
      return 1'b0;
    end
    if (!bad_blocks.exists(bindex)) begin
      if (block_cut_short.exists(bindex))
        violation(CHECK_BLOCK_STATE, $sformatf("program of LUN %0d block %0d, whose last erase was cut short or failed",
                                               lun, block));
      else if (state != PAGE_ERASED)
        violation(CHECK_NOT_ERASED, $sformatf("program of LUN %0d block %0d page %0d, which is %s", lun, block, page,
                                              page_state(lun, block, page)));
      else if (block_top_page.exists(bindex) && block_top_page[bindex] >= page)
        violation(CHECK_PAGE_ORDER, $sformatf("program of LUN %0d block %0d page %0d after page %0d", lun, block, page,
                                              block_top_page[bindex]));
      if (!block_top_page.exists(bindex) || block_top_page[bindex] < page)
        block_top_page[bindex] = page;
    end
    queued[lun][plane]     = 1'b1;
    queued_row[lun][plane] = row;
    return 1'b1;
  endfunction

  function automatic void take_queue(input int lun);
    for (int p = 0; p < 2; p++) begin
      busy_plane[lun][p] = queued[lun][p];
      busy_row[lun][p]   = queued_row[lun][p];
    end
    clear_queue(lun);
  endfunction

  // Latch a command byte
  task automatic command_cycle(input bit [7:0] code);
    int lun;
    if (!reset_seen && code != 8'hFF)
      violation(CHECK_SEQUENCE, $sformatf("command %02hh before the first RESET (FFh)", code));

    // Only a confirm or RESET may follow an unfinished address or parameter phase, and a program's data input
    // ends only with 10h, 11h or 85h
    if (code != 8'hFF && !(code inside {8'h30, 8'h10, 8'h11, 8'hD0, 8'hE0}) && sequence_incomplete())
      violation(CHECK_SEQUENCE, $sformatf("command %02hh after %s", code, sequence_state()));
    else if (code != 8'hFF && !(code inside {8'h10, 8'h11, 8'h85}) && command_open &&
             command inside {8'h80, 8'h81, 8'h85} && data_count >= 0)
      violation(CHECK_SEQUENCE, $sformatf("command %02hh ends the data input of %02hh without 10h or 11h", code,
                                          command));
    log_cycle(1'b1, code, !(code inside {8'h30, 8'h10, 8'h11, 8'hD0, 8'hE0}) &&
                          !(code == 8'h60 && command_open && command == 8'h60 && address_count == 3) &&
                          !(code == 8'h85 && command_open && command inside {8'h80, 8'h81, 8'h85}));

    // Confirm commands close the open sequence
    case (code)
      8'h30: begin
        if (!command_open || command != 8'h00 || address_count != 5)
          violation(CHECK_SEQUENCE, "READ confirm (30h) without 00h and five address cycles");
        else begin
          int row;
          row = row_from_address(2);
          lun = row[20:19];
          if (row_valid(row) && lun_free(lun, "READ")) begin
            clear_queue(lun);
            queued[lun][row[8]]     = 1'b1;
            queued_row[lun][row[8]] = row;
            take_queue(lun);
            lun_plane[lun]  = row[8];
            lun_column[lun] = {address_bytes[1], address_bytes[0]};
            lun_fail[lun]   = '0;
            selected_lun    = lun;
            output_mode     = OUT_DATA;
            read_count++;
            start_busy(lun, OP_READ, T_R * time_scale);
          end
        end
        command_open = 1'b0;
      end

      8'h10, 8'h11: begin
        if (!command_open || !(command inside {8'h80, 8'h81, 8'h85}) || data_count < 0)
          violation(CHECK_SEQUENCE, $sformatf("PROGRAM confirm (%02hh) without 80h and address", code));
        else begin
          lun = program_lun;
          if (lun_free(lun, "PROGRAM confirm") &&
              queue_program_plane(lun, program_plane, queued_row[lun][program_plane])) begin
            lun_fail[lun] = '0;
            if (code == 8'h11) begin
              start_busy(lun, OP_DBSY, T_DBSY);
            end else begin
              take_queue(lun);
              start_busy(lun, OP_PROGRAM, T_PROG * time_scale);
            end
          end
        end
        command_open = 1'b0;
      end

      8'hD0: begin
        if (!command_open || command != 8'h60 || address_count != 3)
          violation(CHECK_SEQUENCE, "ERASE confirm (D0h) without 60h and three address cycles");
        else begin
          lun = selected_lun;
          if (lun_free(lun, "ERASE confirm")) begin
            take_queue(lun);
            lun_fail[lun] = '0;
            start_busy(lun, OP_ERASE, T_BERS * erase_time_scale);
          end
        end
        command_open = 1'b0;
      end

      8'hE0: begin
        if (!command_open || !(command inside {8'h05, 8'h06}) || address_count != addresses_expected(command))
          violation(CHECK_SEQUENCE, "CHANGE READ COLUMN confirm (E0h) without 05h or 06h and its address cycles");
        else begin
          if (command == 8'h06) begin
            int row;
            row = row_from_address(2);
            if (row_valid(row)) begin
              selected_lun = row[20:19];
              lun_plane[selected_lun] = row[8];
            end
          end
          if (lun_free(selected_lun, "CHANGE READ COLUMN")) begin
            lun_column[selected_lun] = {address_bytes[1], address_bytes[0]};
            void'(column_valid(lun_column[selected_lun]));
          end
          output_mode      = OUT_DATA;
          ccs_start        = $realtime;
          ccs_pending_read = 1'b1;
        end
        command_open = 1'b0;
      end

      8'hFF: begin
        reset_seen   = 1'b1;
        command_open = 1'b0;
        reset_target();
      end

      8'h70: begin
        output_mode  = OUT_STATUS;
        status_plane = -1;
        command_open = 1'b0;
      end

      8'h60: begin
        // A second 60h adds the other plane of a two-plane erase
        if (command_open && command == 8'h60 && address_count == 3) begin
          address_count = 0;
        end else begin
          command_open  = 1'b1;
          command       = code;
          address_count = 0;
          erase_fresh   = 1'b1;
        end
      end

      8'h80, 8'h81: begin
        command_open  = 1'b1;
        command       = code;
        address_count = 0;
        data_count    = -1;
      end

      8'h85: begin
        if (!command_open || !(command inside {8'h80, 8'h81, 8'h85}) || data_count < 0)
          violation(CHECK_SEQUENCE, "CHANGE WRITE COLUMN (85h) outside a program");
        command       = code;
        command_open  = 1'b1;
        address_count = 0;
      end

      8'h00, 8'h05, 8'h06, 8'h78, 8'h90, 8'hEE, 8'hEF, 8'hFA: begin
        command_open  = 1'b1;
        command       = code;
        address_count = 0;
        data_count    = 0;
        if (code == 8'h00) begin
          // 00h without address cycles returns the selected LUN to data output
          output_mode = OUT_DATA;
        end
      end

      default: begin
        violation(CHECK_SEQUENCE, $sformatf("command %02hh is not modelled", code));
        command_open = 1'b0;
      end
    endcase
  endtask

  // Latch an address byte
  task automatic address_cycle(input bit [7:0] value);
    int expected;
    int lun;
    int row;
    if (!command_open) begin
      violation(CHECK_SEQUENCE, $sformatf("address cycle %02hh without a command", value));
      return;
    end
    log_cycle(1'b0, value, 1'b0);
    expected = addresses_expected(command);
    if (address_count >= expected) begin
      violation(CHECK_SEQUENCE, $sformatf("address cycle %0d of command %02hh, which takes %0d", address_count + 1,
                                          command, expected));
      return;
    end
    address_bytes[address_count] = value;
    address_count++;
    address_rise = $realtime;
    if (address_count < expected)
      return;

    // Act on the complete address
    case (command)
      8'h80, 8'h81: begin
        row = row_from_address(2);
        lun = row[20:19];
        if (row_valid(row) && lun_free(lun, "PROGRAM")) begin
          int plane;
          plane = row[8];
          for (int l = 0; l < LUNS; l++)
            if (l != lun && (queued[l][0] || queued[l][1])) begin
              violation(CHECK_MULTI_PLANE, $sformatf("two-plane program across LUNs %0d and %0d", l, lun));
              clear_queue(l);
            end
          program_lun   = lun;
          program_plane = plane;
          selected_lun  = lun;
          queued_row[lun][plane] = row;
          lun_column[lun] = {address_bytes[1], address_bytes[0]};
          void'(column_valid(lun_column[lun]));
          for (int i = 0; i < PAGE_TOTAL; i++)
            page_register[lun * 2 + plane][i] = 8'hFF;
          data_count = 0;
          first_data_after_address = 1'b1;
        end
      end

      8'h85: begin
        lun_column[program_lun] = {address_bytes[1], address_bytes[0]};
        void'(column_valid(lun_column[program_lun]));
        ccs_pending_write = 1'b1;
        ccs_start         = $realtime;
      end

      8'h60: begin
        row = row_from_address(0);
        lun = row[20:19];
        if (row_valid(row) && lun_free(lun, "ERASE")) begin
          int plane;
          plane = row[8];
          if (erase_fresh)
            clear_queue(lun);
          else if (selected_lun != lun)
            violation(CHECK_MULTI_PLANE, $sformatf("two-plane erase across LUNs %0d and %0d", selected_lun, lun));
          erase_fresh = 1'b0;
          if (queued[lun][plane])
            violation(CHECK_MULTI_PLANE, $sformatf("plane %0d of LUN %0d queued twice for erase", plane, lun));
          selected_lun = lun;
          queued[lun][plane]     = 1'b1;
          queued_row[lun][plane] = row;
        end
      end

      8'h78: begin
        row = row_from_address(0);
        if (row[23:21] == '0 && int'(row[20:19]) < LUNS) begin
          selected_lun = row[20:19];
          status_plane = row[8];
          output_mode  = OUT_STATUS_ENHANCED;
        end else begin
          violation(CHECK_ADDRESS, $sformatf("READ STATUS ENHANCED row 0x%06h", row));
        end
        command_open = 1'b0;
      end

      8'hFA: begin
        row = row_from_address(0);
        if (row[23:21] == '0 && int'(row[20:19]) < LUNS)
          reset_lun(row[20:19]);
        else
          violation(CHECK_ADDRESS, $sformatf("RESET LUN row 0x%06h", row));
        command_open = 1'b0;
      end

      8'h90: begin
        output_mode  = OUT_ID;
        output_index = 0;
        command_open = 1'b0;
      end

      8'hEE: begin
        feature_address = value;
        output_mode     = OUT_FEATURES;
        output_index    = 0;
        command_open    = 1'b0;
        next_timing_mode = timing_mode;
        start_busy(selected_lun, OP_FEATURES, T_FEAT);
      end

      8'hEF: begin
        feature_address = value;
        data_count      = 0;
        first_data_after_address = 1'b1;
      end

      default: ;
    endcase
  endtask

  // Latch a data byte
  task automatic data_cycle(input bit [7:0] value);
    log_data(value);
    if (command_open && command inside {8'h80, 8'h81, 8'h85} && data_count >= 0 &&
        (command != 8'h85 || address_count == 2)) begin
      if (first_data_after_address && command != 8'h85)
        minimum(CHECK_TADL, T_ADL, address_rise, "first data cycle after the address");
      if (ccs_pending_write)
        minimum(CHECK_TCCS, T_CCS, ccs_start, "first data cycle after CHANGE WRITE COLUMN");
      first_data_after_address = 1'b0;
      ccs_pending_write        = 1'b0;
      if (column_valid(lun_column[program_lun]))
        page_register[program_lun * 2 + program_plane][lun_column[program_lun]] = value;
      lun_column[program_lun]++;
      data_count++;
    end else if (command_open && command == 8'hEF && address_count == 1) begin
      if (first_data_after_address)
        minimum(CHECK_TADL, T_ADL, address_rise, "first parameter of SET FEATURES after the address");
      first_data_after_address = 1'b0;
      feature_data[data_count] = value;
      data_count++;
      if (data_count == 4) begin
        for (int i = 0; i < 4; i++)
          features[feature_address][i] = feature_data[i];
        next_timing_mode = timing_mode;
        if (feature_address == 8'h01) begin
          if (feature_data[0][3:0] == 4'd0 || feature_data[0][3:0] == 4'd5)
            next_timing_mode = int'(feature_data[0][3:0]);
          else
            violation(CHECK_SEQUENCE, $sformatf("timing mode %0d is not modelled", feature_data[0][3:0]));
        end
        command_open = 1'b0;
        note($sformatf("SET FEATURES %02hh", feature_address));
        start_busy(selected_lun, OP_FEATURES, T_FEAT);
      end
    end else begin
      violation(CHECK_SEQUENCE, $sformatf("data input %02hh outside a program or SET FEATURES", value));
    end
  endtask

  // Next output byte
  function automatic bit [7:0] status_value(input int lun, input int plane);
    bit [7:0] value;
    value    = 8'h00;
    value[7] = wp_n;
    value[6] = !lun_busy[lun];
    value[5] = !lun_busy[lun];
    value[0] = (plane < 0) ? |lun_fail[lun] : lun_fail[lun][plane];
    return value;
  endfunction

  function automatic bit [7:0] output_byte();
    bit [7:0] value;
    value = 8'h00;
    log_read();
    if (command_open && !(command == 8'h00 && address_count == 0))
      violation(CHECK_SEQUENCE, $sformatf("RE# pulse inside the sequence of %02hh, after %s", command,
                                          sequence_state()));
    case (output_mode)
      OUT_STATUS:          value = status_value(selected_lun, -1);
      OUT_STATUS_ENHANCED: value = status_value(selected_lun, status_plane);
      OUT_DATA: begin
        if (lun_free(selected_lun, "data output")) begin
          minimum(CHECK_TRR, T_RR, lun_ready_time[selected_lun], "first RE# after ready");
          if (ccs_pending_read)
            minimum(CHECK_TCCS, T_CCS, ccs_start, "first RE# after CHANGE READ COLUMN");
          if (column_valid(lun_column[selected_lun]))
            value = page_register[selected_lun * 2 + lun_plane[selected_lun]][lun_column[selected_lun]];
          lun_column[selected_lun]++;
        end
        ccs_pending_read = 1'b0;
      end
      OUT_ID: begin
        if (address_bytes[0] == 8'h20)
          value = (output_index < 4) ? 8'("ONFI" >> (8 * (3 - output_index))) : 8'h00;
        else
          value = (output_index < 5) ? ID_BYTES[8 * output_index +: 8] : 8'h00;
        output_index++;
      end
      OUT_FEATURES: begin
        if (lun_free(selected_lun, "GET FEATURES output"))
          value = (output_index < 4) ? features[feature_address][output_index] : 8'h00;
        output_index++;
      end
      default: violation(CHECK_SEQUENCE, "RE# pulse with nothing to output");
    endcase
    return value;
  endfunction

  // Data output timing. A byte is driven from tREA after RE# falls (and tCEA after CE# falls) until tRHOH after
  // RE# rises or tRLOH after the next fall, whichever is later. In between the model drives the inverted next
  // byte, so that a capture at the wrong phase reads wrong data.
  real hold_until;
  int  fall_count;

  initial begin
    hold_until = NEVER;
    fall_count = 0;
  end

  task automatic drive_at(input real when, input bit [7:0] value, input bit enable);
    #((when > $realtime) ? when - $realtime : 0.0);
    out_value  = value;
    out_enable = enable;
  endtask

  task automatic release_at(input real when, input int count);
    #((when > $realtime) ? when - $realtime : 0.0);
    if (fall_count == count)
      out_enable = 1'b0;
  endtask

  task automatic schedule_release();
    real when;
    int  count;
    when  = hold_until + output_delay;
    count = fall_count;
    fork
      release_at(when, count);
    join_none
  endtask

  task automatic start_output(input bit [7:0] value);
    real      valid_at;
    real      garbage_at;
    bit [7:0] inverse;
    fall_count++;
    valid_at   = $realtime + t(T_REA);
    if (ce_fall + t(T_CEA) > valid_at)
      valid_at = ce_fall + t(T_CEA);
    garbage_at = hold_until;
    if ($realtime + t(T_RLOH) > garbage_at)
      garbage_at = $realtime + t(T_RLOH);
    garbage_at += output_delay;
    valid_at   += output_delay;
    inverse     = ~value;
    if (garbage_at < valid_at) begin
      fork
        drive_at(garbage_at, inverse, 1'b1);
      join_none
    end
    fork
      drive_at(valid_at, value, 1'b1);
    join_none
  endtask

  // Strobes at the target
  always @(ce_d) begin
    if (ce_d === 1'b0)
      ce_fall = $realtime;
    else if (we_latched)
      minimum(CHECK_TCH, T_CH, we_rise, "CE# rise after the last WE# rise");
  end

  always @(cle_d) begin
    if (we_latched)
      minimum(CHECK_TCLH, T_CLH, we_rise, "CLE change after WE# rise");
    cle_change = $realtime;
    if (cle_d === 1'b0)
      cle_fall = $realtime;
  end

  always @(ale_d) begin
    if (we_latched)
      minimum(CHECK_TALH, T_ALH, we_rise, "ALE change after WE# rise");
    ale_change = $realtime;
    if (ale_d === 1'b0)
      ale_fall = $realtime;
  end

  always @(dq_host) begin
    if (we_latched)
      minimum(CHECK_TDH, T_DH, we_rise, "DQ change after WE# rise");
    dq_change = $realtime;
  end

  always @(negedge we_d) begin
    if (ce_d === 1'b0) begin
      minimum(CHECK_TWH, T_WH, we_rise, "WE# fall after WE# rise");
      minimum(CHECK_TWC, T_WC, we_fall, "WE# fall after the previous WE# fall");
      minimum(CHECK_TRHW, T_RHW, re_rise, "WE# fall after RE# rise");
    end
    we_fall = $realtime;
  end

  // A rise without an earlier fall is the pin's initial level and is not an edge
  always @(posedge we_d) begin
    we_latched = (ce_d === 1'b0) && we_fall > NEVER;
    if (we_latched) begin
      bit [7:0] value;
      value = dq_host;
      minimum(CHECK_TWP, T_WP, we_fall, "WE# rise after WE# fall");
      minimum(CHECK_TCLS, T_CLS, cle_change, "WE# rise after CLE change");
      minimum(CHECK_TALS, T_ALS, ale_change, "WE# rise after ALE change");
      minimum(CHECK_TCS, T_CS, ce_fall, "WE# rise after CE# fall");
      minimum(CHECK_TDS, T_DS, dq_change, "WE# rise after DQ change");
      if (out_enable)
        violation(CHECK_CONTENTION, "WE# cycle while the target drives DQ");
      we_rise = $realtime;
      if (trace)
        note($sformatf("%s %02hh", cle_d ? "command" : ale_d ? "address" : "data", value));
      if (cle_d && ale_d)
        violation(CHECK_LATCH, "CLE and ALE both high at WE# rise");
      else if (cle_d)
        command_cycle(value);
      else if (ale_d)
        address_cycle(value);
      else
        data_cycle(value);
    end else if (we_fall > NEVER) begin
      if (trace)
        note($sformatf("WE# rise with CE# high ignored (CLE %b, ALE %b, DQ %02hh)", cle_d, ale_d, dq_host));
      we_rise = $realtime;
    end
  end

  always @(negedge re_d) begin
    if (ce_d === 1'b0) begin
      minimum(CHECK_TREH, T_REH, re_rise, "RE# fall after RE# rise");
      minimum(CHECK_TRC, T_RC, re_fall, "RE# fall after the previous RE# fall");
      minimum(CHECK_TWHR, T_WHR, we_rise, "RE# fall after WE# rise");
      minimum(CHECK_TCLR, T_CLR, cle_fall, "RE# fall after CLE fall");
      minimum(CHECK_TAR, T_AR, ale_fall, "RE# fall after ALE fall");
      if (busy_rise > NEVER && $realtime - busy_rise < t(T_WB))
        violation(CHECK_TWB, $sformatf("RE# fall %0.3f ns after the WE# rise that started a busy period, tWB is %0.3f ns",
                                       $realtime - busy_rise, t(T_WB)));
      if (cle_d || ale_d)
        violation(CHECK_LATCH, "RE# fall with CLE or ALE high");
      we_latched = 1'b0;
      re_fall    = $realtime;
      start_output(output_byte());
    end else begin
      re_fall = $realtime;
    end
  end

  always @(posedge re_d) begin
    if (ce_d === 1'b0 && re_fall > NEVER)
      minimum(CHECK_TRP, T_RP, re_fall, "RE# rise after RE# fall");
    if (re_fall > NEVER)
      re_rise = $realtime;
    hold_until = $realtime + t(T_RHOH);
    schedule_release();
  end

  // Report
  function automatic void print_report();
    $display("%s: %0d programs, %0d erases, %0d reads, %0d resets, %0d bits flipped, timing mode %0d, %0d errors",
             NAME, program_count, erase_count, read_count, reset_count, bits_flipped, timing_mode, error_total);
  endfunction

endmodule
