// Page dispatch, completion and read engine

module page_engine
  import recorder_pkg::*;
#(
  parameter int BLOCKS_PER_LUN  = 2048,
  parameter int PAGES_PER_BLOCK = 256,
  parameter int RING_PAGES      = 4096,
  parameter int FLUSH_PAGES     = 256,
  parameter int CUT_ENTRIES     = 32
) (
  input  logic                sys_clk,
  input  logic                sys_rst,

  // Flash channels
  output logic [CHANNELS-1:0] command_valid,
  input  logic [CHANNELS-1:0] command_ready,
  output channel_command_t    command [CHANNELS],
  input  logic [CHANNELS-1:0] done_valid,
  output logic [CHANNELS-1:0] done_ready,
  input  channel_done_t       done [CHANNELS],
  input  logic [CHANNELS-1:0] channel_reset,

  // Log writer
  input  logic                page_close_valid,
  output logic                page_close_ready,
  input  page_header_t        page_close_header,
  input  logic                stamp_ready,

  // Ring consumers
  input  logic [31:0]         reader_page,
  output logic                reader_page_present,
  output logic [15:0]         reader_page_uncorrectable,
  input  logic                reader_page_consumed,
  input  logic [31:0]         offload_page,
  input  logic                offload_page_request,
  output logic                offload_page_present,
  input  logic                offload_page_consumed,

  // Control
  output logic                engine_ready,
  output logic                engine_active,
  output logic                engine_prepared,
  input  logic                start_record,
  input  logic                start_read,
  input  logic                finish,
  input  logic [31:0]         read_first,
  input  logic [31:0]         read_last,
  input  logic [31:0]         recording,
  input  logic                writing_ended,
  input  logic                flush,
  input  logic                flush_halt,
  input  logic                hold_reads,
  input  logic                index_start,
  input  logic [31:0]         index_pages,

  // Status
  output logic                engine_idle,
  output logic                release_checked,
  output logic                index_done,
  output logic                index_written,
  output logic                flash_full,
  output logic [31:0]         pages_closed,
  output logic [31:0]         pages_released,
  output logic [31:0]         pages_programmed,
  output logic [31:0]         program_limit,
  output logic [31:0]         reads_done,
  output logic [31:0]         slots_used,

  // Channel event counts
  input  logic                reads_clear,
  output logic                channel_count_valid,
  output channel_count_t      channel_count,
  output logic                error_program_failure,
  output logic                error_uncorrectable,
  output logic                error_channel_reset
);

  localparam int PAIRS      = BLOCKS_PER_LUN / 2;
  localparam int PAIR_BITS  = $clog2(PAIRS);
  localparam int PAGE_BITS  = $clog2(PAGES_PER_BLOCK);
  localparam int SLOT_WIDTH = $clog2(RING_PAGES);
  localparam int LUN_COUNT  = CHANNELS * LUNS;
  localparam int INIT_COUNT = (RING_PAGES > LUN_COUNT) ? RING_PAGES : LUN_COUNT;
  localparam int INIT_BITS  = $clog2(INIT_COUNT);

  localparam logic [PAGE_BITS:0] BLOCK_PAGES = (PAGE_BITS + 1)'(PAGES_PER_BLOCK);

  // A recording holds at most the pages of every block pair of every LUN, so page numbers below 2^PAGE_NUMBER_BITS
  // name every page, and the slot word keeps only the bits of a page number above the slot
  localparam int FLASH_PAGES      = CHANNELS * LUNS * BLOCKS_PER_LUN * PAGES_PER_BLOCK;
  localparam int PAGE_NUMBER_BITS = $clog2(FLASH_PAGES);
  localparam int TAG_BITS         = (PAGE_NUMBER_BITS > SLOT_WIDTH) ? PAGE_NUMBER_BITS - SLOT_WIDTH : 1;

  // Page counts reach FLASH_PAGES, and pages dropped after a recording cut can add a ring's worth before the stop
  // takes effect. The read window, consumed + RING_PAGES, reaches the same sum, so counts are sized for it, which
  // takes more than one extra bit when the ring has more slots than the flash has pages. The pair index of a LUN
  // (page div 64) fits SKIP_BITS.
  localparam int COUNT_BITS = $clog2(FLASH_PAGES + RING_PAGES + 1);
  localparam int GROUP_BITS = COUNT_BITS - 6;
  localparam int SKIP_BITS  = PAIR_BITS + PAGE_BITS + 1;

  typedef logic [COUNT_BITS-1:0] page_t;

  // Slot word: record count and first-record flag of a closed page in record, present bit, sector flags and
  // page tag of a read page in replay and offload
  typedef struct packed {
    logic [15:0] record_count;
    logic        starts_clean;
  } closed_word_t;

  typedef struct packed {
    logic                present;
    logic [15:0]         uncorrectable;
    logic [TAG_BITS-1:0] tag;
  } read_word_t;

  localparam int STORED_BITS = ($bits(read_word_t) > $bits(closed_word_t)) ? $bits(read_word_t) : $bits(closed_word_t);

  typedef enum logic [1:0] {
    SPARE_NONE,
    SPARE_WAIT,
    SPARE_ERASING,
    SPARE_READY
  } spare_t;

  typedef enum logic [2:0] {
    K_NONE,
    K_PROGRAM,
    K_ERASE,
    K_READ,
    K_INDEX_ERASE,
    K_INDEX_PROGRAM
  } kind_t;

  typedef enum logic [2:0] {
    IDX_NONE,
    IDX_ERASE_WAIT,
    IDX_ERASING,
    IDX_READY,
    IDX_PROGRAMMING,
    IDX_WRITTEN,
    IDX_FAILED
  } index_state_t;

  typedef enum logic [3:0] {
    A_NONE,
    A_ABORT_ERASE,
    A_SEARCH,
    A_LOCATE,
    A_LOST,
    A_ABANDON,
    A_INDEX_ERASE,
    A_INDEX_PROGRAM,
    A_ERASE,
    A_PROGRAM,
    A_READ
  } action_t;

  typedef enum logic [1:0] {
    ENGINE_NONE,
    ENGINE_RECORD,
    ENGINE_READ
  } engine_mode_t;

  // Allocation and work state of one LUN
  typedef struct packed {
    page_t                page;
    logic                 open_valid;
    logic [PAIR_BITS-1:0] open_pair;
    logic [PAGE_BITS:0]   open_page;
    logic                 reserve_valid;
    logic [PAIR_BITS-1:0] reserve_pair;
    spare_t               spare_state;
    logic [PAIR_BITS-1:0] spare_pair;
    logic [PAIR_BITS:0]   frontier;
    logic                 exhausted;
    logic [3:0]           erase_attempt;
    logic [3:0]           attempt;
    kind_t                kind;
    logic                 single;
    logic                 work_aborted;
    logic                 erase_aborted;
    logic [1:0]           reported;
    logic                 failed;
    logic [PAIR_BITS-1:0] program_pair;
    logic [PAGE_BITS-1:0] program_page;
    logic                 located;
    logic                 lost;
    logic [PAIR_BITS:0]   cursor_pair;
    logic [SKIP_BITS-1:0] cursor_skip;
    logic [PAGE_BITS:0]   cursor_length;
  } lun_entry_t;

  typedef enum logic [5:0] {
    E_TABLE,
    E_INIT,
    E_IDLE,
    E_RESET_CHECK,
    E_RESET,
    E_DONE,
    E_MATCH,
    E_CLOSE,
    E_CONSUME,
    E_RELEASE,
    E_RELEASE_DECIDE,
    E_COUNT,
    E_FLUSH_SCAN,
    E_FLUSH_LIMIT,
    E_SCAN,
    E_EVALUATE,
    E_COMPARE,
    E_SCAN_END,
    E_DECIDE,
    E_APPLY,
    E_COMMIT,
    E_FLUSH_END,
    E_FLUSH_WAIT,
    E_READ,
    E_HOLD,
    E_RESET_WAIT,
    E_ACT,
    E_WALK,
    E_FETCH,
    E_LOAD,
    E_LOAD_PAIR,
    E_LOAD_LAST,
    E_COUNT_HOLD,
    E_QUERY_WAIT,
    E_QUERY_HOLD,
    E_DONE_PICK,
    E_DISPATCH,
    E_ISSUE,
    E_LOST,
    E_QUERY,
    E_ANSWER
  } state_t;


  function automatic page_t pair_base(input page_t page);
    return page & ~page_t'(8);
  endfunction


  // First page of LUN (c, l) at or after the first page, which is split into its pair group (page div 64) and
  // the position in it; the next group is given separately to keep the adder out of this path
  function automatic page_t lun_first_page(input logic [GROUP_BITS-1:0] group, input logic [GROUP_BITS-1:0] group_next,
                                                 input logic [5:0] position, input logic [4:0] lun_index);
    logic [5:0] offset;
    offset = {lun_index[1:0], 1'b0, lun_index[4:2]};
    if (position <= offset)
      return {group, offset};
    else if (position <= (offset | 6'h8))
      return {group, offset | 6'h8};
    else
      return {group_next, offset};
  endfunction

  function automatic logic [4:0] popcount16(input logic [15:0] bits);
    logic [4:0] count;
    count = '0;
    for (int i = 0; i < 16; i++)
      count = count + 5'(bits[i]);
    return count;
  endfunction

  // Engine registers
  state_t                state;
  state_t                read_target;

  typedef enum logic [3:0] {
    T_NONE,
    T_START_RECORD,
    T_START_READ,
    T_RESET,
    T_FLUSH_SCAN,
    T_DONE,
    T_CLOSE,
    T_CONSUME,
    T_RELEASE,
    T_SCAN,
    T_QUERY
  } task_t;

  task_t                 task_next;
  logic                  read_counted;
  logic                  release_waiting;
  engine_mode_t          engine_mode;
  logic [INIT_BITS-1:0]  init_index;
  logic                  init_read;
  logic [4:0]            lun_index;
  page_t                 closed;
  page_t                 released;
  page_t                 consumed;
  page_t                 first_page;
  logic [GROUP_BITS-1:0] first_group_next;
  page_t                 limit;
  page_t                 programmed;
  page_t                 reads_count;
  page_t                 last_page;
  logic [LUN_COUNT-1:0]  outstanding;
  logic [LUN_COUNT-1:0]  pending;
  logic [LUN_COUNT-1:0]  reset_mask;
  logic [CHANNELS-1:0]   reset_pending;
  logic [CHANNELS-1:0]   reset_real;
  logic                  reset_hit;
  logic [CHANNELS-1:0]   command_abort;
  logic                  flush_scan_pending;
  page_t                 flush_first;
  page_t                 flush_candidate;
  logic                  flush_candidate_valid;
  page_t                 flush_end;
  logic [31:0]           released_records;
  logic [31:0]           protocol_errors;
  logic                  index_aborted [2];
  logic [CHANNELS-1:0]   erase_busy;
  logic [LUN_COUNT-1:0]  lun_ready;
  logic                  all_ready;
  logic [2:0]            reset_channel;
  logic [2:0]            done_channel;
  logic [2:0]            done_turn;
  logic [3:0]            turn;
  logic [2:0]            scan_channel;
  action_t               best_action;
  logic [2:0]            best_rank;
  page_t                 best_key;
  logic [1:0]            best_lun;
  logic                  flush_seen;
  logic                  start_record_pending;
  logic                  start_read_pending;
  logic                  consume_pending;
  page_t                 consume_page;
  logic                  query_offload;
  page_t                 query_page;
  page_t                 reader_tag;
  logic                  reader_bit;
  page_t                 offload_tag;
  logic                  offload_bit;
  logic                  index_request;
  page_t                 index_run;
  logic [SLOT_WIDTH:0]   slots;
  index_state_t          index_state   [2];
  logic [3:0]            index_attempt [2];
  logic [PAGE_BITS-1:0]  index_row     [2];

  // No erase starts after power fail, nor after a stop during the preparation
  logic preparing;
  logic erase_go;

  assign erase_go = !flush && !(preparing && writing_ended);

  // Command registers
  channel_op_t           command_op        [CHANNELS];
  logic [3:0]            command_attempt   [CHANNELS];
  flash_row_t            command_row       [CHANNELS];
  logic [SLOT_BITS-1:0]  command_slot      [CHANNELS];
  logic [SLOT_BITS-1:0]  command_slot_pair [CHANNELS];
  page_t                 command_page      [CHANNELS];
  logic [1:0]            command_lun       [CHANNELS];
  logic [31:0]           command_records   [2];

  // LUN table in block RAM. A task sees the entry that lun_index named two cycles earlier, and writes it back at
  // entry_index. The channel and LUN bits of a page are implied by the LUN, so the table leaves them out.
  localparam int ENTRY_BITS  = $bits(lun_entry_t);
  localparam int REST_BITS   = ENTRY_BITS - COUNT_BITS;
  localparam int TABLE_WORD_BITS = REST_BITS + GROUP_BITS + 1;

  (* ram_style = "block", no_rw_check *) logic [TABLE_WORD_BITS-1:0] lun_table [LUN_COUNT];
  logic [TABLE_WORD_BITS-1:0] entry_word;
  lun_entry_t entry;
  lun_entry_t entry_next;
  logic       entry_write;
  logic [4:0] entry_index;
  logic [4:0] read_index;
  logic [4:0] write_index;

  assign write_index = (state == E_INIT) ? lun_index : entry_index;

  function automatic logic [TABLE_WORD_BITS-1:0] store_entry(input lun_entry_t value);
    logic [REST_BITS-1:0] rest;
    rest = REST_BITS'(value);
    return {value.page[COUNT_BITS-1:6], value.page[3], rest};
  endfunction

  function automatic lun_entry_t load_entry(input logic [TABLE_WORD_BITS-1:0] word, input logic [4:0] index);
    return lun_entry_t'({word[TABLE_WORD_BITS-1 -: GROUP_BITS], index[1:0], word[REST_BITS], index[4:2],
                         word[REST_BITS-1:0]});
  endfunction

  // Writes land one cycle late; no task reads a LUN within three cycles of writing it
  logic                         entry_write_late;
  logic [4:0]                   write_index_late;
  logic [TABLE_WORD_BITS-1:0] entry_next_late;
  logic                         ready_next_late;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      entry_write_late <= 1'b0;
      write_index_late <= '0;
      entry_next_late  <= '0;
      ready_next_late  <= 1'b0;
    end else begin
      entry_write_late <= entry_write;
      write_index_late <= write_index;
      entry_next_late  <= store_entry(entry_next);
      ready_next_late  <= (entry_next.reserve_valid && entry_next.spare_state == SPARE_READY) || entry_next.exhausted;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (entry_write_late)
      lun_table[write_index_late] <= entry_next_late;
  end

  always_ff @(posedge sys_clk) begin
    entry_word <= lun_table[lun_index];
  end

`ifndef SYNTHESIS
  // Check in simulation that a request starts from the last write of its LUN, because the table has no
  // read-during-write bypass
  logic [TABLE_WORD_BITS-1:0] table_shadow [LUN_COUNT];
  state_t                     state_before;
  // The self-check reads entry_stale
  /* verilator lint_off UNUSEDSIGNAL */
  logic                       entry_stale;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge sys_clk) begin
    state_before <= state;
    if (entry_write_late)
      table_shadow[write_index_late] <= entry_next_late;
  end

  assign entry_stale = (state_before == E_HOLD || state == E_SCAN || state == E_RESET_CHECK || state == E_FLUSH_SCAN)
                       && store_entry(entry) != table_shadow[entry_index];
`endif

  // Register the entry after the block RAM, so that no decode follows its slow output
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      read_index  <= '0;
      entry       <= '0;
      entry_index <= '0;
    end else begin
      read_index  <= lun_index;
      entry       <= load_entry(entry_word, read_index);
      entry_index <= read_index;
    end
  end

  // Slot table: stored headers in record, present bits in replay and offload
  logic                   slot_write;
  logic [SLOT_WIDTH-1:0]  slot_write_address;
  logic [STORED_BITS-1:0] slot_write_data;
  logic                   slot_read;
  logic [SLOT_WIDTH-1:0]  slot_read_address;
  logic [STORED_BITS-1:0] slot_read_data;
  logic                   slot_present;
  logic [15:0]            slot_uncorrectable;

  // Build the slot table from 4-bit slices, so that every slice is one block RAM without an output multiplexer
  localparam int SLICES = (STORED_BITS + 3) / 4;

  logic [4*SLICES-1:0] slot_write_wide;
  logic [4*SLICES-1:0] slot_read_wide;

  assign slot_write_wide = (4 * SLICES)'(slot_write_data);
  assign slot_read_data  = slot_read_wide[STORED_BITS-1:0];

  // Register the writes to take the decode out of the block RAM setup; no slot is read in the cycle after its write
  logic                  slot_write_late;
  logic [SLOT_WIDTH-1:0] slot_write_address_late;
  logic [4*SLICES-1:0]   slot_write_wide_late;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      slot_write_late         <= 1'b0;
      slot_write_address_late <= '0;
      slot_write_wide_late    <= '0;
    end else begin
      slot_write_late         <= slot_write;
      slot_write_address_late <= slot_write_address;
      slot_write_wide_late    <= slot_write_wide;
    end
  end

  // Reads are registered the same way, so the read-during-write check compares two registers
  logic                  slot_read_late;
  logic [SLOT_WIDTH-1:0] slot_read_address_late;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      slot_read_late         <= 1'b0;
      slot_read_address_late <= '0;
    end else begin
      slot_read_late         <= slot_read;
      slot_read_address_late <= slot_read_address;
    end
  end

  // Every slot read and write comes from its own engine state and both are delayed alike, so they never
  // meet in one cycle; the read-during-write bypass is left out
  for (genvar i = 0; i < SLICES; i++) begin : slot_slices
    ram_sdp #(.WIDTH(4), .DEPTH(RING_PAGES), .READ_WRITE_CHECK(1'b0)) slots (
      .clk(sys_clk),
      .write_enable(slot_write_late),
      .write_address(slot_write_address_late),
      .write_data(slot_write_wide_late[4*i +: 4]),
      .read_enable(slot_read_late),
      .read_address(slot_read_address_late),
      .read_data(slot_read_wide[4*i +: 4])
    );
  end

  logic unused_slot;
  assign unused_slot = ^slot_read_wide;

  closed_word_t           slot_read_closed;

  // Register every slot word read, one cycle after the block RAM, so that no logic follows its slow output
  logic [STORED_BITS-1:0] slot_read_held;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      slot_read_held <= '0;
    else
      slot_read_held <= slot_read_data;
  end

  read_word_t slot_read_word;

  assign slot_read_word     = read_word_t'(slot_read_held[$bits(read_word_t)-1:0]);
  assign slot_present       = slot_read_word.present;
  assign slot_uncorrectable = slot_read_word.uncorrectable;
  assign slot_read_closed   = closed_word_t'(slot_read_held[$bits(closed_word_t)-1:0]);

  // Block table
  logic                 walk_start;
  logic                 walk_done;
  logic                 walk_found;
  logic [PAIR_BITS-1:0] walk_result_pair;
  logic [PAGE_BITS-1:0] walk_result_page;
  logic [PAGE_BITS:0]   walk_result_length;
  logic [PAIR_BITS:0]   walk_pair;
  logic [SKIP_BITS-1:0] walk_skip;
  logic                 retire_valid;
  logic [PAIR_BITS-1:0] retire_pair;
  logic                 cut_valid;
  logic [PAIR_BITS-1:0] cut_pair;
  logic [PAGE_BITS:0]   cut_length;
  logic                 cut_clear;
  logic                 cut_full;
  logic                 table_ready;

  block_table #(
    .BLOCKS_PER_LUN(BLOCKS_PER_LUN),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
    .CUT_ENTRIES(CUT_ENTRIES)
  ) blocks (
    .clk(sys_clk),
    .rst(sys_rst),
    .ready(table_ready),
    .walk_start(walk_start),
    .walk_channel(entry_index[4:2]),
    .walk_lun(entry_index[1:0]),
    .walk_pair(walk_pair),
    .walk_skip(walk_skip),
    .walk_done(walk_done),
    .walk_found(walk_found),
    .walk_result_pair(walk_result_pair),
    .walk_result_page(walk_result_page),
    .walk_result_length(walk_result_length),
    .retire_valid(retire_valid),
    .retire_channel(entry_index[4:2]),
    .retire_lun(entry_index[1:0]),
    .retire_pair(retire_pair),
    .cut_valid(cut_valid),
    .cut_channel(entry_index[4:2]),
    .cut_lun(entry_index[1:0]),
    .cut_pair(cut_pair),
    .cut_length(cut_length),
    .cut_clear(cut_clear),
    .cut_full(cut_full)
  );

  // Shared decodes of the current LUN
  logic [2:0]     entry_channel;
  logic [1:0]     entry_lun;
  logic           entry_busy;
  logic           index_lun;
  logic           index_select;
  page_t          dispatch_limit;
  page_t          page_pair;
  logic           pair_available;
  logic           partner_never;
  logic           want_program;
  logic           block_room;
  logic           urgent;
  logic           erase_allowed;
  page_t          read_window;

  assign entry_channel  = entry_index[4:2];
  assign entry_lun      = entry_index[1:0];
  assign entry_busy     = outstanding[entry_index] || pending[entry_index];
  assign index_lun      = (entry_channel[2:1] == 2'b00) && (entry_lun == 2'd0);
  assign index_select   = entry_channel[0];
  assign page_pair      = entry.page | page_t'(8);
  assign pair_available = page_pair < dispatch_limit;
  assign partner_never  = (page_pair >= limit) || (writing_ended && page_pair >= closed);

  // Register the page comparisons and the state decodes of a LUN before its work is chosen. A decode one cycle old
  // is safe, because outside the engine's own tasks a LUN or a channel only becomes free (a RESET LUN is taken),
  // which at worst leaves work for the next scan.
  logic scan_pair_available;
  logic scan_page_available;
  logic scan_partner_never;
  logic scan_read_in_range;
  logic scan_ahead_running;
  logic scan_busy;
  logic scan_index_erase_wait;
  logic scan_index_ready;
  logic scan_erase_free;
  logic scan_spare_none;
  logic scan_spare_wait;
  logic scan_reserve_valid;
  logic scan_exhausted;
  logic scan_attempt_first;
  logic scan_attempt_last;
  logic scan_cut_needed;
  logic scan_block_room;
  logic scan_read_lost;
  logic scan_located;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      dispatch_limit        <= '0;
      read_window           <= '0;
      scan_pair_available   <= 1'b0;
      scan_page_available   <= 1'b0;
      scan_partner_never    <= 1'b0;
      scan_read_in_range    <= 1'b0;
      scan_ahead_running    <= 1'b0;
      scan_busy             <= 1'b0;
      scan_index_erase_wait <= 1'b0;
      scan_index_ready      <= 1'b0;
      scan_erase_free       <= 1'b0;
      scan_spare_none       <= 1'b0;
      scan_spare_wait       <= 1'b0;
      scan_reserve_valid    <= 1'b0;
      scan_exhausted        <= 1'b0;
      scan_attempt_first    <= 1'b0;
      scan_attempt_last     <= 1'b0;
      scan_cut_needed       <= 1'b0;
      scan_block_room       <= 1'b0;
      scan_read_lost        <= 1'b0;
      scan_located          <= 1'b0;
    end else begin
      dispatch_limit        <= (closed < limit) ? closed : limit;
      read_window           <= consumed + page_t'(RING_PAGES);
      scan_pair_available   <= pair_available;
      scan_page_available   <= entry.page < dispatch_limit;
      scan_partner_never    <= partner_never;
      scan_read_in_range    <= (entry.page <= last_page) && (entry.page < read_window);
      scan_ahead_running    <= outstanding[entry_index] && entry.kind == K_ERASE && !preparing;
      scan_busy             <= entry_busy;
      scan_index_erase_wait <= index_lun && index_state[index_select] == IDX_ERASE_WAIT;
      scan_index_ready      <= index_lun && index_state[index_select] == IDX_READY;
      scan_erase_free       <= !erase_busy[entry_channel] || preparing;
      scan_spare_none       <= entry.spare_state == SPARE_NONE;
      scan_spare_wait       <= entry.spare_state == SPARE_WAIT;
      scan_reserve_valid    <= entry.reserve_valid;
      scan_exhausted        <= entry.exhausted;
      scan_attempt_first    <= entry.attempt == '0;
      scan_attempt_last     <= entry.attempt == 4'd15;
      scan_cut_needed       <= entry.work_aborted;
      scan_block_room       <= block_room;
      scan_read_lost        <= entry.lost || entry.attempt == 4'd15;
      scan_located          <= entry.located;
    end
  end

  assign block_room     = entry.open_valid && (entry.open_page < BLOCK_PAGES) && !entry.work_aborted;
  assign want_program   = (!flush_halt || !scan_attempt_first)
                          && (scan_pair_available || (scan_page_available && scan_partner_never));
  assign urgent         = want_program && !scan_block_room && !scan_reserve_valid;
  assign erase_allowed  = !flush && (urgent || !writing_ended);

  // Choose the work of one LUN
  action_t     evaluate_action;
  logic [2:0]  evaluate_rank;

  always_comb begin
    evaluate_action = A_NONE;
    evaluate_rank   = 3'd7;

    if (engine_mode == ENGINE_RECORD && flush && scan_ahead_running) begin
      evaluate_action = A_ABORT_ERASE;
      evaluate_rank   = 3'd0;
    end else if (scan_busy) begin
      evaluate_action = A_NONE;
    end else if (engine_mode == ENGINE_RECORD) begin
      if (scan_index_erase_wait) begin
        evaluate_action = A_INDEX_ERASE;
        evaluate_rank   = 3'd1;
      end else if (scan_index_ready && index_request) begin
        evaluate_action = A_INDEX_PROGRAM;
        evaluate_rank   = 3'd1;
      end else if (scan_spare_none && !scan_exhausted && erase_allowed) begin
        evaluate_action = A_SEARCH;
        evaluate_rank   = 3'd0;
      end else if (want_program && (scan_attempt_last || (scan_cut_needed && cut_full))) begin
        evaluate_action = A_ABANDON;
        evaluate_rank   = 3'd0;
      end else if (urgent && (scan_spare_none || (scan_spare_wait && flush))) begin
        evaluate_action = A_ABANDON;
        evaluate_rank   = 3'd0;
      end else if (scan_spare_wait && erase_allowed && scan_erase_free) begin
        evaluate_action = A_ERASE;
        evaluate_rank   = urgent ? 3'd2 : 3'd3;
      end else if (want_program && !urgent) begin
        evaluate_action = A_PROGRAM;
        evaluate_rank   = 3'd4;
      end
    end else if (engine_mode == ENGINE_READ) begin
      if (!hold_reads && scan_read_in_range) begin
        if (scan_read_lost) begin
          evaluate_action = A_LOST;
          evaluate_rank   = 3'd0;
        end else if (!scan_located) begin
          evaluate_action = A_LOCATE;
          evaluate_rank   = 3'd0;
        end else begin
          evaluate_action = A_READ;
          evaluate_rank   = 3'd4;
        end
      end
    end
  end

  // Scheduler picks; a channel whose event count is held waits
  logic [CHANNELS-1:0] count_blocked;
  logic [2:0] reset_pick;
  logic [2:0] done_pick;
  logic [2:0] done_next;
  logic       done_any;
  logic [CHANNELS-1:0] done_waiting;

  logic [CHANNELS-1:0] reset_waiting;

  assign done_waiting  = done_valid & ~reset_pending & ~count_blocked;
  assign reset_waiting = reset_pending & ~count_blocked;

  always_comb begin
    reset_pick = '0;
    for (int c = CHANNELS - 1; c >= 0; c--)
      if (reset_waiting[c])
        reset_pick = 3'(c);
  end

  always_comb begin
    done_next = done_turn;
    for (int i = CHANNELS - 1; i >= 0; i--)
      if (done_waiting[3'(done_turn + 3'(i))])
        done_next = done_turn + 3'(i);
  end

  // Register the completion pick. It can be a cycle old: a reset notice in between is taken first, and a
  // completion whose valid has fallen is not applied (done_lost).
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      done_any  <= 1'b0;
      done_pick <= '0;
    end else begin
      done_any  <= |done_waiting;
      done_pick <= done_next;
    end
  end

  // Completion decode
  channel_done_t done_entry;
  logic          done_program;
  logic          done_erase;
  logic          done_read;
  logic          done_index_erase;
  logic          done_index_program;
  logic [1:0]    done_reported;
  logic          done_complete;
  logic          done_failed;
  logic          done_row_pair;

  // The completion is registered when its channel is picked; it stays valid until done_ready, one read cycle later
  channel_done_t done_captured;

  assign done_entry    = done_captured;

  // Capture only the page bits that differ between the pages of one LUN; the others are the LUN's own
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      done_captured <= '0;
    end else if (state == E_DONE_PICK) begin
      done_captured                             <= done[done_channel];
      done_captured.page_number                 <= '0;
      done_captured.page_number[COUNT_BITS-1:6] <= done[done_channel].page_number[COUNT_BITS-1:6];
      done_captured.page_number[3]              <= done[done_channel].page_number[3];
      done_captured.row.lun                     <= '0;
    end
  end
  assign done_row_pair = (done_entry.row.block[PAIR_BITS:1] == entry.program_pair)
                         && (done_entry.row.page[PAGE_BITS-1:0] == entry.program_page);

  // A channel returns the page number of its command, so only the bits of a page count are compared
  page_t done_page;
  assign done_page = {done_entry.page_number[COUNT_BITS-1:6], entry.page[5:4], done_entry.page_number[3],
                      entry.page[2:0]};

  // A completion of the current attempt is taken even after a reset notice, while the work waits to be reissued
  logic done_plane_bit;
  logic program_current;
  logic program_live;
  logic erase_live;
  logic read_live;
  logic index_live;

  assign done_plane_bit  = done_entry.page_number[3];
  assign program_live    = outstanding[entry_index] && entry.kind == K_PROGRAM;
  assign erase_live      = outstanding[entry_index] && entry.kind == K_ERASE;
  assign read_live       = outstanding[entry_index] && entry.kind == K_READ;
  assign index_live      = outstanding[entry_index] && (entry.kind == K_INDEX_ERASE || entry.kind == K_INDEX_PROGRAM);

  // Register the work state for E_COMMIT. Only a command being taken changes it during a completion's request, and
  // that command carries a newer attempt, which the completion does not match.
  logic commit_program_live;
  logic commit_erase_live;
  logic commit_read_live;
  logic commit_index_live;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      commit_program_live <= 1'b0;
      commit_erase_live   <= 1'b0;
      commit_read_live    <= 1'b0;
      commit_index_live   <= 1'b0;
    end else begin
      commit_program_live <= program_live;
      commit_erase_live   <= erase_live;
      commit_read_live    <= read_live;
      commit_index_live   <= index_live;
    end
  end

  // Register the compares of the completion with its LUN in E_DONE and combine them in E_MATCH; neither the entry
  // nor the completion changes in between
  logic match_program_op;
  logic match_erase_op;
  logic match_read_op;
  logic match_index_program_op;
  logic match_attempt;
  logic match_attempt_newer;
  logic match_row_pair;
  logic match_page;
  logic match_pair_page;
  logic match_pair_base;
  logic match_reported;
  logic match_program_work;
  logic match_read_work;
  logic match_erase_work;
  logic match_erase_attempt;
  logic match_erase_attempt_newer;
  logic match_spare_pair;
  logic match_index_block;
  logic match_index_attempt;
  logic match_index_row;
  logic match_index_erase_work;
  logic match_index_program_work;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      match_program_op          <= 1'b0;
      match_erase_op            <= 1'b0;
      match_read_op             <= 1'b0;
      match_index_program_op    <= 1'b0;
      match_attempt             <= 1'b0;
      match_attempt_newer       <= 1'b0;
      match_row_pair            <= 1'b0;
      match_page                <= 1'b0;
      match_pair_page           <= 1'b0;
      match_pair_base           <= 1'b0;
      match_reported            <= 1'b0;
      match_program_work        <= 1'b0;
      match_read_work           <= 1'b0;
      match_erase_work          <= 1'b0;
      match_erase_attempt       <= 1'b0;
      match_erase_attempt_newer <= 1'b0;
      match_spare_pair          <= 1'b0;
      match_index_block         <= 1'b0;
      match_index_attempt       <= 1'b0;
      match_index_row           <= 1'b0;
      match_index_erase_work    <= 1'b0;
      match_index_program_work  <= 1'b0;
    end else begin
      match_program_op          <= done_entry.op == OP_PROGRAM || done_entry.op == OP_PROGRAM_PAIR;
      match_erase_op            <= done_entry.op == OP_ERASE_PAIR;
      match_read_op             <= done_entry.op == OP_READ;
      match_index_program_op    <= done_entry.op == OP_PROGRAM_INDEX;
      match_attempt             <= done_entry.attempt == entry.attempt;
      match_attempt_newer       <= done_entry.attempt > entry.attempt;
      match_row_pair            <= done_row_pair;
      match_page                <= done_page == entry.page;
      match_pair_page           <= !entry.single && done_page == page_pair;
      match_pair_base           <= pair_base(done_page) == entry.page;
      match_reported            <= entry.reported[done_plane_bit];
      match_program_work        <= program_live || entry.work_aborted;
      match_read_work           <= read_live || entry.work_aborted;
      match_erase_work          <= erase_live || (entry.erase_aborted && entry.spare_state == SPARE_WAIT);
      match_erase_attempt       <= done_entry.attempt == entry.erase_attempt;
      match_erase_attempt_newer <= done_entry.attempt > entry.erase_attempt;
      match_spare_pair          <= done_entry.row.block[PAIR_BITS:1] == entry.spare_pair;
      match_index_block         <= index_lun && done_entry.row.block == '0;
      match_index_attempt       <= done_entry.attempt == index_attempt[index_select];
      match_index_row           <= done_entry.row.page[PAGE_BITS-1:0] == index_row[index_select];
      match_index_erase_work    <= (index_live && entry.kind == K_INDEX_ERASE)
                                   || (index_aborted[index_select] && index_state[index_select] == IDX_ERASE_WAIT);
      match_index_program_work  <= (index_live && entry.kind == K_INDEX_PROGRAM)
                                   || (index_aborted[index_select] && index_state[index_select] == IDX_READY);
    end
  end

  assign program_current = (engine_mode == ENGINE_RECORD) && match_program_work && match_program_op
                           && match_attempt && match_row_pair && (match_page || match_pair_page);
  logic done_program_now;
  logic done_erase_now;
  logic done_read_now;
  logic done_index_erase_now;
  logic done_index_program_now;
  logic done_unexpected_now;

  assign done_program_now       = program_current && !match_reported;
  assign done_erase_now         = match_erase_work && match_erase_op && match_erase_attempt && match_spare_pair;
  assign done_read_now          = (engine_mode == ENGINE_READ) && match_read_work && match_read_op && match_attempt
                                  && match_page;
  assign done_index_erase_now   = match_index_block && match_erase_op && match_index_attempt && match_index_erase_work;
  assign done_index_program_now = match_index_block && match_index_program_op && match_index_attempt
                                  && match_index_row && match_index_program_work;

  // Completions that no rule expects: a newer attempt, or a plane reported twice
  logic done_unexpected;

  assign done_unexpected_now = (program_current && match_reported)
                           || (match_program_op && engine_mode == ENGINE_RECORD && match_pair_base && match_attempt_newer)
                           || (match_read_op && engine_mode == ENGINE_READ && match_page && match_attempt_newer)
                           || (match_erase_op && !index_lun && match_spare_pair && match_erase_attempt_newer);

  // A completion whose valid falls before it is taken (its channel was reset) is dropped and looked at again
  logic done_lost;
  logic done_take;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      done_lost <= 1'b0;
    else if (state == E_IDLE)
      done_lost <= 1'b0;
    else if ((state == E_DONE_PICK || state == E_READ || state == E_HOLD || state == E_DONE || state == E_MATCH)
             && !done_valid[done_channel])
      done_lost <= 1'b1;
  end

  assign done_take = (state == E_APPLY) && !done_lost && done_valid[done_channel];

  // The match is registered in E_MATCH. E_APPLY takes the completion and E_COMMIT applies it from registers, which
  // keeps done_valid off every internal path; no other request sees the LUN in between.
  logic done_taken;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      done_taken <= 1'b0;
    else
      done_taken <= done_take;
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      done_program       <= 1'b0;
      done_erase         <= 1'b0;
      done_read          <= 1'b0;
      done_index_erase   <= 1'b0;
      done_index_program <= 1'b0;
      done_unexpected    <= 1'b0;
    end else if (state == E_MATCH) begin
      done_program       <= done_program_now;
      done_erase         <= done_erase_now;
      done_read          <= done_read_now;
      done_index_erase   <= done_index_erase_now;
      done_index_program <= done_index_program_now;
      done_unexpected    <= done_unexpected_now;
    end
  end

  assign done_reported = entry.reported | (done_entry.page_number[3] ? 2'b10 : 2'b01);
  assign done_complete = (done_reported == (entry.single ? 2'b01 : 2'b11));
  assign done_failed   = entry.failed || done_entry.failed;

  // Records of the run whose final byte lies in it: the last record that starts in the run is left out when
  // the page after the run begins with its continuation, or may do so because it never closed
  logic        index_continues;
  logic [31:0] index_records;

  logic        index_continues_read;
  logic        index_next_closed;
  logic        released_any;

  // Register the terms every cycle; none of them changes while the index program is prepared
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      index_next_closed <= 1'b0;
      released_any      <= 1'b0;
    end else begin
      index_next_closed <= (index_run < closed);
      released_any      <= (released_records != '0);
    end
  end

  assign index_continues = index_next_closed ? index_continues_read : !writing_ended;
  assign index_records   = released_records - 32'(index_continues && released_any);

  // An index program cut short by a reset is repeated on the next page of the index block pair
  logic [PAGE_BITS-1:0] index_next_row;
  logic                 index_give_up;
  logic                 index_erase_give_up;

  assign index_next_row = index_aborted[index_select] ? index_row[index_select] + 1'b1 : index_row[index_select];
  assign index_give_up  = (index_attempt[index_select] == 4'd15)
                          || (index_aborted[index_select] && index_row[index_select] == PAGE_BITS'(PAGES_PER_BLOCK - 1));
  // An index erase still waiting at power fail or at a stop in the preparation is not needed, because no page has
  // been logged
  assign index_erase_give_up = index_give_up || !erase_go;

  // The next pair of a LUN is 64 pages on, so only the group above the LUN's own bits is incremented
  logic [GROUP_BITS-1:0] entry_group_next;

  assign entry_group_next = entry.page[COUNT_BITS-1:6] + 1'b1;

  // Register the next read position and the next pair of the entry one cycle ahead of their use
  page_t                entry_next_pair;
  page_t                advanced_page;
  logic [PAIR_BITS:0]   advanced_cursor_pair;
  logic [SKIP_BITS-1:0] advanced_cursor_skip;
  logic                 advanced_located;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      entry_next_pair      <= '0;
      advanced_page        <= '0;
      advanced_cursor_pair <= '0;
      advanced_cursor_skip <= '0;
      advanced_located     <= 1'b0;
    end else begin
      entry_next_pair      <= {entry_group_next, entry.page[5:0]};
      advanced_page        <= entry.page[3] ? {entry_group_next, entry.page[5:4], 1'b0, entry.page[2:0]}
                                            : entry.page | page_t'(8);
      advanced_cursor_pair <= entry.cursor_pair;
      advanced_cursor_skip <= entry.cursor_skip;
      advanced_located     <= entry.located;
      if (entry.page[3]) begin
        if (entry.cursor_skip + 1'b1 < SKIP_BITS'(entry.cursor_length)) begin
          advanced_cursor_skip <= entry.cursor_skip + 1'b1;
        end else begin
          advanced_cursor_pair <= entry.cursor_pair + 1'b1;
          advanced_cursor_skip <= '0;
          advanced_located     <= 1'b0;
        end
      end
    end
  end

  // LUN table, slot table and block table updates
  closed_word_t close_word;

  assign close_word = '{record_count: page_close_header.record_count,
                        starts_clean: page_close_header.first_record == 16'(PAGE_HEADER_BYTES)};

  // Slot word of a read page, or of a page that cannot be read
  function automatic logic [STORED_BITS-1:0] read_word(input logic [15:0] uncorrectable, input page_t page);
    read_word_t word;
    word = '{present: 1'b1, uncorrectable: uncorrectable, tag: TAG_BITS'(page >> SLOT_WIDTH)};
    return STORED_BITS'(word);
  endfunction

  page_t       write_page;
  logic        release_acknowledged;
  logic        release_discard;

  assign release_acknowledged = pair_base(released) < entry.page;
  assign release_discard      = (released >= limit) && !entry_busy;

  // Register the release decision, which E_RELEASE_DECIDE applies
  logic release_take;
  logic release_drop;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      release_take <= 1'b0;
      release_drop <= 1'b0;
    end else begin
      release_take <= (released < closed) && (released < limit) && release_acknowledged;
      release_drop <= (released < closed) && release_discard;
    end
  end

  always_comb begin
    entry_next         = entry;
    entry_write        = 1'b0;
    slot_write         = 1'b0;
    slot_write_address = closed[SLOT_WIDTH-1:0];
    slot_write_data    = '0;
    slot_read          = 1'b0;
    slot_read_address  = entry.page[SLOT_WIDTH-1:0];
    retire_valid       = 1'b0;
    retire_pair        = entry.program_pair;
    cut_valid          = 1'b0;
    cut_pair           = entry.program_pair;
    cut_length         = (PAGE_BITS + 1)'(entry.program_page);
    walk_start         = 1'b0;
    walk_pair          = entry.frontier;
    walk_skip          = '0;
    write_page         = '0;

    unique case (state)
      E_INIT: begin
        if (32'(init_index) < LUN_COUNT) begin
          entry_write = 1'b1;
          entry_next  = '0;
          if (init_read) begin
            write_page              = lun_first_page(first_page[COUNT_BITS-1:6], first_group_next, first_page[5:0],
                                                     lun_index);
            entry_next.page         = write_page;
            entry_next.cursor_skip  = SKIP_BITS'(write_page[COUNT_BITS-1:6]);
          end else begin
            entry_next.page = page_t'({lun_index[1:0], 1'b0, lun_index[4:2]});
          end
        end
        if (init_read) begin
          slot_write         = 1'b1;
          slot_write_address = init_index[SLOT_WIDTH-1:0];
        end
      end

      E_CLOSE: begin
        slot_write         = page_close_valid;
        slot_write_address = closed[SLOT_WIDTH-1:0];
        slot_write_data    = STORED_BITS'(close_word);
      end

      E_CONSUME: begin
        slot_write         = 1'b1;
        slot_write_address = consume_page[SLOT_WIDTH-1:0];
      end

      E_COMMIT: begin
        if (done_program) begin
          entry_write          = 1'b1;
          entry_next.reported  = done_reported;
          entry_next.failed    = done_failed;
          if (done_complete) begin
            if (commit_program_live)
              entry_next.kind = K_NONE;
            entry_next.work_aborted = 1'b0;
            entry_next.reported     = '0;
            entry_next.failed       = 1'b0;
            if (!done_failed) begin
              entry_next.page    = entry_next_pair;
              entry_next.attempt = '0;
            end else begin
              entry_next.open_valid = 1'b0;
              retire_valid          = 1'b1;
              cut_valid             = 1'b1;
            end
          end
        end else if (done_erase) begin
          entry_write              = 1'b1;
          entry_next.erase_aborted = 1'b0;
          entry_next.spare_state   = (done_entry.failed || !entry.reserve_valid) ? SPARE_NONE : SPARE_READY;
          retire_valid             = done_entry.failed;
          if (!done_entry.failed && !entry.reserve_valid) begin
            entry_next.reserve_valid = 1'b1;
            entry_next.reserve_pair  = entry.spare_pair;
          end
          retire_pair              = entry.spare_pair;
          if (commit_erase_live)
            entry_next.kind = K_NONE;
        end else if (done_read) begin
          entry_write             = 1'b1;
          entry_next.page         = advanced_page;
          entry_next.cursor_pair  = advanced_cursor_pair;
          entry_next.cursor_skip  = advanced_cursor_skip;
          entry_next.located      = advanced_located;
          entry_next.kind         = K_NONE;
          entry_next.attempt      = '0;
          entry_next.work_aborted = 1'b0;
          slot_write              = 1'b1;
          slot_write_address      = entry.page[SLOT_WIDTH-1:0];
          slot_write_data         = read_word(done_entry.uncorrectable, entry.page);
        end else if ((done_index_erase || done_index_program) && commit_index_live) begin
          entry_write     = 1'b1;
          entry_next.kind = K_NONE;
        end
      end

      // Work cut short by a reset waits to be reissued; its block is closed only when it is reissued
      E_RESET: begin
        if (reset_hit) begin
          entry_write = 1'b1;
          unique case (entry.kind)
            K_PROGRAM, K_READ: entry_next.work_aborted = 1'b1;
            K_ERASE: begin
              entry_next.kind          = K_NONE;
              entry_next.spare_state   = SPARE_WAIT;
              entry_next.erase_aborted = 1'b1;
            end
            default: entry_next.kind = K_NONE;
          endcase
        end
      end

      E_ACT: begin
        unique case (best_action)
          A_SEARCH: begin
            walk_start = 1'b1;
            walk_pair  = entry.frontier;
          end
          A_LOCATE: begin
            walk_start = 1'b1;
            walk_pair  = entry.cursor_pair;
            walk_skip  = entry.cursor_skip;
          end
          A_ABORT_ERASE: begin
            entry_write              = 1'b1;
            entry_next.kind          = K_NONE;
            entry_next.erase_aborted = 1'b0;
            entry_next.spare_state   = SPARE_NONE;
          end
          A_LOST: begin
            slot_write         = 1'b1;
            slot_write_address = entry.page[SLOT_WIDTH-1:0];
            slot_write_data    = read_word(16'hFFFF, entry.page);
          end
          A_INDEX_ERASE: begin
            entry_write     = !index_erase_give_up;
            entry_next.kind = K_INDEX_ERASE;
          end
          A_INDEX_PROGRAM: begin
            entry_write       = !index_give_up;
            entry_next.kind   = K_INDEX_PROGRAM;
            slot_read         = 1'b1;
            slot_read_address = index_run[SLOT_WIDTH-1:0];
          end
          // A block pair that would need a sixteenth erase is retired instead
          A_ERASE: begin
            entry_write              = erase_go;
            entry_next.erase_aborted = 1'b0;
            if (entry.erase_attempt == 4'd15) begin
              entry_next.spare_state = SPARE_NONE;
              retire_valid           = erase_go;
              retire_pair            = entry.spare_pair;
            end else begin
              entry_next.kind          = K_ERASE;
              entry_next.spare_state   = SPARE_ERASING;
              entry_next.erase_attempt = entry.erase_attempt + 4'd1;
            end
          end
          // A pair cut short by a reset closes its block at its own page and moves to the spare
          A_PROGRAM: begin
            entry_write             = 1'b1;
            entry_next.kind         = K_PROGRAM;
            entry_next.attempt      = entry.attempt + 4'd1;
            entry_next.single       = !pair_available;
            entry_next.reported     = '0;
            entry_next.failed       = 1'b0;
            entry_next.work_aborted = 1'b0;
            cut_valid               = entry.work_aborted;
            if (block_room) begin
              entry_next.program_pair = entry.open_pair;
              entry_next.program_page = entry.open_page[PAGE_BITS-1:0];
              entry_next.open_page    = entry.open_page + 1'b1;
            end else begin
              entry_next.program_pair  = entry.reserve_pair;
              entry_next.program_page  = '0;
              entry_next.open_valid    = 1'b1;
              entry_next.open_pair     = entry.reserve_pair;
              entry_next.open_page     = (PAGE_BITS + 1)'(1);
              entry_next.reserve_valid = entry.spare_state == SPARE_READY;
              entry_next.reserve_pair  = entry.spare_pair;
              if (entry.spare_state == SPARE_READY)
                entry_next.spare_state = SPARE_NONE;
            end
          end
          A_READ: begin
            entry_write             = 1'b1;
            entry_next.kind         = K_READ;
            entry_next.attempt      = entry.attempt + 4'd1;
            entry_next.work_aborted = 1'b0;
            slot_write         = 1'b1;
            slot_write_address = entry.page[SLOT_WIDTH-1:0];
          end
          default: ;
        endcase
      end

      E_WALK: begin
        if (walk_done) begin
          entry_write = 1'b1;
          if (best_action == A_SEARCH) begin
            if (walk_found) begin
              entry_next.spare_state   = SPARE_WAIT;
              entry_next.spare_pair    = walk_result_pair;
              entry_next.erase_attempt = '0;
              entry_next.frontier    = {1'b0, walk_result_pair} + 1'b1;
            end else begin
              entry_next.exhausted = 1'b1;
            end
          end else begin
            if (walk_found) begin
              entry_next.located       = 1'b1;
              entry_next.cursor_pair   = {1'b0, walk_result_pair};
              entry_next.cursor_skip   = SKIP_BITS'(walk_result_page);
              entry_next.cursor_length = walk_result_length;
            end else begin
              entry_next.lost = 1'b1;
            end
          end
        end
      end

      // A page that cannot be read moves the LUN on to its next page
      E_LOST: begin
        entry_write             = 1'b1;
        entry_next.page         = advanced_page;
        entry_next.cursor_pair  = advanced_cursor_pair;
        entry_next.cursor_skip  = advanced_cursor_skip;
        entry_next.located      = 1'b0;
        entry_next.attempt      = '0;
        entry_next.work_aborted = 1'b0;
      end


      E_RELEASE: begin
        slot_read         = 1'b1;
        slot_read_address = released[SLOT_WIDTH-1:0];
      end

      E_QUERY: begin
        slot_read         = 1'b1;
        slot_read_address = query_page[SLOT_WIDTH-1:0];
      end

      default: ;
    endcase

    // Only the enables wait for the completion to be taken, which keeps done_valid off the data paths
    if (state == E_COMMIT && !done_taken) begin
      entry_write  = 1'b0;
      slot_write   = 1'b0;
      retire_valid = 1'b0;
      cut_valid    = 1'b0;
    end
  end

  assign cut_clear = (state == E_INIT) && !init_read && (init_index == '0);

  // Handshakes
  assign page_close_ready = (state == E_CLOSE);
  assign engine_active    = (engine_mode != ENGINE_NONE);
  // Registered, so mode control sees them one cycle late
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      engine_ready    <= 1'b0;
      engine_prepared <= 1'b0;
      engine_idle     <= 1'b0;
    end else begin
      engine_prepared <= (engine_mode == ENGINE_RECORD) && !preparing && !start_record_pending && !start_record;
      engine_ready <= (state != E_TABLE) && (state != E_INIT) && (engine_mode == ENGINE_NONE)
                      && !start_record_pending && !start_read_pending && !start_record && !start_read;
      engine_idle  <= (outstanding == '0) && (pending == '0) && (command_valid == '0)
                      && (state != E_TABLE) && (state != E_INIT) && (state != E_WALK)
                      && (state != E_ACT) && (state != E_FETCH) && (state != E_LOAD)
                      && (state != E_LOAD_PAIR) && (state != E_LOAD_LAST) && (state != E_LOST)
                      && (state != E_ISSUE);
    end
  end

  always_comb begin
    done_ready = '0;
    if (done_take)
      done_ready[done_channel] = 1'b1;
  end

  assign reader_page_present       = (engine_mode == ENGINE_READ) && reader_bit && (32'(reader_tag) == reader_page);
  assign offload_page_present      = (engine_mode == ENGINE_READ) && offload_page_request && offload_bit
                                     && (32'(offload_tag) == offload_page);

  // Page number and recording of a closed page are implied by the close order, the rest of its header is in
  // its ring slot, and no page number has bits above COUNT_BITS
  logic unused_header;
  assign unused_header = ^{read_first[31:COUNT_BITS], read_last[31:COUNT_BITS], index_pages[31:COUNT_BITS],
                           done_entry.page_number[31:COUNT_BITS],
                           page_close_header.page_number, page_close_header.recording, page_close_header.used_bytes,
                           page_close_header.flags, page_close_header.min_stamp, page_close_header.max_stamp};

  assign pages_closed     = 32'(closed);
  assign pages_released   = 32'(released);
  assign pages_programmed = 32'(programmed);
  assign program_limit    = 32'(limit);
  assign reads_done       = 32'(reads_count);
  assign slots_used       = 32'(slots);

  // Index progress
  function automatic logic index_final(input index_state_t value);
    return (value == IDX_NONE) || (value == IDX_WRITTEN) || (value == IDX_FAILED);
  endfunction

  function automatic logic index_erased(input index_state_t value);
    return (value == IDX_READY) || (value == IDX_FAILED);
  endfunction

  assign index_done    = index_request && index_final(index_state[0]) && index_final(index_state[1]);
  assign index_written = (index_state[0] == IDX_WRITTEN) || (index_state[1] == IDX_WRITTEN);

  // Command outputs
  for (genvar c = 0; c < CHANNELS; c++) begin : commands
    always_comb begin
      command[c].op          = command_op[c];
      command[c].attempt     = command_attempt[c];
      command[c].row         = command_row[c];
      command[c].slot        = command_slot[c];
      command[c].slot_pair   = command_slot_pair[c];
      command[c].page_number = 32'(command_page[c]);
      command[c].recording   = recording;
      command[c].index_records = (c < 2) ? command_records[c % 2] : '0;
    end
  end

  // Command acceptance
  logic [LUN_COUNT-1:0] accepted;
  logic [LUN_COUNT-1:0] abort_accepted;

  always_comb begin
    accepted       = '0;
    abort_accepted = '0;
    for (int c = 0; c < CHANNELS; c++)
      if (command_valid[c] && command_ready[c]) begin
        if (command_abort[c])
          abort_accepted[{3'(c), command_lun[c]}] = 1'b1;
        else
          accepted[{3'(c), command_lun[c]}] = 1'b1;
      end
  end

  // First page of a LUN that has never been dispatched
  page_t       lun_undispatched;

  assign lun_undispatched = (entry.attempt == '0) ? entry.page : {entry_group_next, entry.page[5:0]};

  logic        scan_better;
  logic        read_first_issue;

  // The work chosen for each LUN is registered, then compared with the best of the channel so far
  logic       chosen_valid;
  action_t    chosen_action;
  logic [2:0] chosen_rank;
  page_t       chosen_key;
  logic [1:0] chosen_lun;

  logic chosen_better;

  assign scan_better = chosen_valid && (chosen_action != A_NONE)
                       && ((best_action == A_NONE) || (chosen_rank < best_rank)
                           || (chosen_rank == best_rank && chosen_key < best_key));

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      chosen_better <= 1'b0;
    else
      chosen_better <= (state == E_COMPARE) && scan_better;
  end
  assign read_first_issue = (entry.attempt == '0);

  logic answer_present;

  assign answer_present = slot_present && (slot_read_word.tag == TAG_BITS'(query_page >> SLOT_WIDTH))
                          && (query_page >> (SLOT_WIDTH + TAG_BITS)) == '0
                          && !consume_pending && !reader_page_consumed && !offload_page_consumed;

  // Command fields, loaded into the registers of the scanned channel
  channel_op_t          new_op;
  logic [3:0]           new_attempt;
  flash_row_t           new_row;
  logic [SLOT_BITS-1:0] new_slot;
  page_t                new_page;
  logic [1:0]           new_lun;
  logic                 load_command;
  logic [PAIR_BITS-1:0] program_pair;
  logic [PAGE_BITS-1:0] program_page;

  assign program_pair = block_room ? entry.open_pair : entry.reserve_pair;
  assign program_page = block_room ? entry.open_page[PAGE_BITS-1:0] : '0;

  always_comb begin
    new_op       = pair_available ? OP_PROGRAM_PAIR : OP_PROGRAM;
    new_attempt  = entry.attempt + 4'd1;
    new_row      = '{lun: entry_lun, block: 11'({program_pair, 1'b0}), page: 8'(program_page)};
    new_slot     = SLOT_BITS'(entry.page[SLOT_WIDTH-1:0]);
    new_page     = entry.page;
    new_lun      = entry_lun;
    load_command = 1'b0;

    if (state == E_ACT) begin
      unique case (best_action)
        A_PROGRAM: load_command = 1'b1;
        A_ABORT_ERASE: begin
          load_command = 1'b1;
          new_op       = OP_RESET_LUN;
          new_row      = '{lun: entry_lun, block: '0, page: '0};
          new_slot     = '0;
          new_page     = '0;
        end
        A_READ: begin
          load_command = 1'b1;
          new_op       = OP_READ;
          new_row      = '{lun: entry_lun, block: 11'({entry.cursor_pair[PAIR_BITS-1:0], entry.page[3]}),
                           page: 8'(entry.cursor_skip[PAGE_BITS-1:0])};
        end
        A_ERASE: begin
          load_command = erase_go;
          new_op       = OP_ERASE_PAIR;
          new_attempt  = entry.erase_attempt + 4'd1;
          new_row      = '{lun: entry_lun, block: 11'({entry.spare_pair, 1'b0}), page: '0};
          new_slot     = '0;
          new_page     = '0;
        end
        A_INDEX_ERASE: begin
          load_command = 1'b1;
          new_op       = OP_ERASE_PAIR;
          new_attempt  = index_attempt[index_select] + 4'd1;
          new_row      = '0;
          new_slot     = '0;
          new_page     = '0;
          new_lun      = 2'd0;
        end
        A_INDEX_PROGRAM: begin
          load_command = 1'b1;
          new_op       = OP_PROGRAM_INDEX;
          new_attempt  = index_attempt[index_select] + 4'd1;
          new_row      = '{lun: 2'd0, block: 11'd0, page: 8'(index_next_row)};
          new_slot     = '0;
          new_page     = index_run;
          new_lun      = 2'd0;
        end
        default: ;
      endcase
    end
  end

  // The slot word of the page after the run tells whether it begins with a continued record
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      index_continues_read <= 1'b0;
    else if (state == E_LOAD_PAIR)
      index_continues_read <= !slot_read_closed.starts_clean;
  end

  // The fields are registered once, then loaded into the channel's registers in the next cycle
  logic                 load_late;
  channel_op_t          late_op;
  logic [3:0]           late_attempt;
  flash_row_t           late_row;
  logic [SLOT_BITS-1:0] late_slot;
  logic [SLOT_BITS-1:0] late_slot_pair;
  page_t                late_page;
  logic [1:0]           late_lun;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      load_late      <= 1'b0;
      late_op        <= OP_READ_STATUS;
      late_attempt   <= '0;
      late_row       <= '0;
      late_slot      <= '0;
      late_slot_pair <= '0;
      late_page      <= '0;
      late_lun       <= '0;
    end else begin
      load_late      <= load_command;
      late_op        <= new_op;
      late_attempt   <= new_attempt;
      late_row       <= new_row;
      late_slot      <= new_slot;
      late_slot_pair <= SLOT_BITS'(page_pair[SLOT_WIDTH-1:0]);
      late_page      <= new_page;
      late_lun       <= new_lun;
    end
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : command_registers
    always_ff @(posedge sys_clk or posedge sys_rst) begin
      if (sys_rst) begin
        command_op[c]          <= OP_READ_STATUS;
        command_attempt[c]     <= '0;
        command_row[c]         <= '0;
        command_slot[c]        <= '0;
        command_slot_pair[c]   <= '0;
        command_page[c]        <= '0;
        command_lun[c]         <= '0;
      end else begin
        if (load_late && scan_channel == 3'(c)) begin
          command_op[c]        <= late_op;
          command_attempt[c]   <= late_attempt;
          command_row[c]       <= late_row;
          command_slot[c]      <= late_slot;
          command_slot_pair[c] <= late_slot_pair;
          command_page[c]      <= late_page;
          command_lun[c]       <= late_lun;
        end
      end
    end
  end

  // Records of the run for the closing index, loaded with the index program of channel 0 or 1
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      command_records[0] <= '0;
      command_records[1] <= '0;
    end else if (state == E_LOAD_LAST && best_action == A_INDEX_PROGRAM) begin
      command_records[index_select] <= index_records;
    end
  end

  // Channel events of the request in hand
  logic        count_programs;
  logic        count_fails;
  logic        count_erases;
  logic        count_reads;
  logic        count_lost;
  logic        count_resets;
  logic [1:0]  programs_step;

  assign count_programs = done_taken
                          && ((done_program && done_complete && !done_failed)
                              || (done_index_program && !done_entry.failed));
  assign programs_step  = (done_index_program || entry.single) ? 2'd1 : 2'd2;
  assign count_fails    = done_taken && done_entry.failed
                          && (done_program || done_erase || done_index_erase || done_index_program);
  assign count_erases   = done_taken && !done_entry.failed && (done_erase || done_index_erase);
  assign count_reads    = done_taken && done_read;
  assign count_lost     = (state == E_ACT) && (best_action == A_LOST);
  assign count_resets   = (state == E_RESET) && (entry_lun == 2'd0) && reset_real[reset_channel];

  logic count_event;

  assign count_event = count_programs || count_fails || count_erases || count_reads || count_lost || count_resets;

  // Send one word of increments per event
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      channel_count_valid <= 1'b0;
      channel_count       <= '0;
    end else begin
      channel_count_valid         <= count_event;
      channel_count.channel       <= entry_index[4:2];
      channel_count.programs      <= count_programs ? programs_step : 2'd0;
      channel_count.fails         <= count_fails;
      channel_count.erases        <= count_erases;
      channel_count.reads         <= count_reads;
      channel_count.uncorrectable <= count_reads ? popcount16(done_entry.uncorrectable) : (count_lost ? 5'd16 : 5'd0);
      channel_count.corrected     <= count_reads ? done_entry.corrected : 10'd0;
      channel_count.resets        <= count_resets;
    end
  end

  // Hold a channel's next event for at least 256 cycles after its last one. The hold counts three epochs of 128
  // cycles, and the requests that can raise an event (completion, reset notice, lost page) wait for it.
  logic [6:0]          epoch;
  logic [1:0]          count_hold [CHANNELS];

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      epoch <= '0;
      for (int c = 0; c < CHANNELS; c++)
        count_hold[c] <= '0;
    end else begin
      epoch <= epoch + 1'b1;
      for (int c = 0; c < CHANNELS; c++)
        if (channel_count_valid && channel_count.channel == 3'(c))
          count_hold[c] <= 2'd3;
        else if (epoch == '1 && count_hold[c] != '0)
          count_hold[c] <= count_hold[c] - 1'b1;
    end
  end

  always_comb
    for (int c = 0; c < CHANNELS; c++)
      count_blocked[c] = (count_hold[c] != '0) || (channel_count_valid && channel_count.channel == 3'(c));

  // Engine sequence
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      state                <= E_TABLE;
      read_target          <= E_IDLE;
      task_next            <= T_NONE;
      release_waiting      <= 1'b0;
      release_checked      <= 1'b0;
      read_counted         <= 1'b0;
      engine_mode          <= ENGINE_NONE;
      init_index           <= '0;
      init_read            <= 1'b0;
      lun_index            <= '0;
      closed               <= '0;
      released             <= '0;
      released_records     <= '0;
      consumed             <= '0;
      first_page           <= '0;
      first_group_next     <= '0;
      last_page            <= '0;
      limit                <= '1;
      programmed           <= '0;
      reads_count          <= '0;
      slots                <= '0;
      outstanding          <= '0;
      pending              <= '0;
      reset_mask           <= '0;
      reset_pending        <= '0;
      reset_real           <= '0;
      reset_hit            <= 1'b0;
      erase_busy           <= '0;
      preparing            <= 1'b0;
      lun_ready            <= '0;
      all_ready            <= 1'b0;
      command_abort        <= '0;
      reset_channel        <= '0;
      done_channel         <= '0;
      done_turn            <= '0;
      turn                 <= '0;
      scan_channel         <= '0;
      best_action          <= A_NONE;
      best_rank            <= '0;
      best_key             <= '0;
      best_lun             <= '0;
      chosen_valid         <= 1'b0;
      chosen_action        <= A_NONE;
      chosen_rank          <= '0;
      chosen_key           <= '0;
      chosen_lun           <= '0;
      flush_seen           <= 1'b0;
      flush_scan_pending   <= 1'b0;
      flush_first          <= '0;
      flush_candidate      <= '0;
      flush_candidate_valid <= 1'b0;
      flush_end            <= '0;
      start_record_pending <= 1'b0;
      start_read_pending   <= 1'b0;
      consume_pending      <= 1'b0;
      consume_page         <= '0;
      query_offload        <= 1'b0;
      query_page           <= '0;
      reader_tag           <= '0;
      reader_bit           <= 1'b0;
      reader_page_uncorrectable <= '0;
      offload_tag          <= '0;
      offload_bit          <= 1'b0;
      index_request        <= 1'b0;
      index_run            <= '0;
      flash_full           <= 1'b0;
      protocol_errors      <= '0;
      error_program_failure <= 1'b0;
      error_uncorrectable  <= 1'b0;
      error_channel_reset  <= 1'b0;
      command_valid        <= '0;
      for (int i = 0; i < 2; i++) begin
        index_state[i]   <= IDX_NONE;
        index_attempt[i] <= '0;
        index_row[i]     <= '0;
        index_aborted[i] <= 1'b0;
      end
    end else begin
      flash_full            <= 1'b0;
      error_program_failure <= 1'b0;
      error_uncorrectable   <= 1'b0;
      error_channel_reset   <= |channel_reset;

      // Control requests
      if (start_record)
        start_record_pending <= 1'b1;
      if (start_read)
        start_read_pending <= 1'b1;
      if (finish)
        engine_mode <= ENGINE_NONE;
      if (index_start) begin
        index_request <= 1'b1;
        index_run     <= page_t'(index_pages);
      end

      release_waiting <= (released < closed);
      release_checked <= 1'b0;

      // Preparation ends when every LUN holds its reserve and spare, or has no block pair left, and both index
      // erases have ended
      if (entry_write_late)
        lun_ready[write_index_late] <= ready_next_late;
      all_ready <= &lun_ready;
      if (preparing && engine_mode == ENGINE_RECORD && all_ready && index_erased(index_state[0])
          && index_erased(index_state[1]))
        preparing <= 1'b0;
      if (finish)
        preparing <= 1'b0;

      // Count a read one cycle after it is taken
      read_counted <= 1'b0;
      if (reads_clear)
        reads_count <= '0;
      else if (read_counted)
        reads_count <= reads_count + 1'b1;

      // Power fail: find the first page not yet dispatched, which sets the flush end
      flush_seen            <= flush;
      flush_candidate       <= lun_undispatched;
      flush_candidate_valid <= (state == E_FLUSH_SCAN);
      flush_end             <= flush_first + page_t'(FLUSH_PAGES);
      if (flush_candidate_valid && flush_candidate < flush_first)
        flush_first <= flush_candidate;
      if (flush && !flush_seen && engine_mode == ENGINE_RECORD)
        flush_scan_pending <= 1'b1;

      // Consumed pages of the ring
      if (engine_mode == ENGINE_READ && (reader_page_consumed || offload_page_consumed)) begin
        consume_pending <= 1'b1;
        consume_page    <= page_t'(offload_page_consumed ? offload_page : reader_page);
        if (reader_page_consumed)
          reader_bit <= 1'b0;
        if (offload_page_consumed)
          offload_bit <= 1'b0;
      end

      // Commands taken by the channels; a taken RESET LUN ends the erase it aborts
      for (int c = 0; c < CHANNELS; c++)
        if (command_valid[c] && command_ready[c]) begin
          command_valid[c] <= 1'b0;
          if (command_abort[c]) begin
            command_abort[c] <= 1'b0;
            erase_busy[c]    <= 1'b0;
          end
        end
      pending     <= pending & ~accepted;
      outstanding <= (outstanding | accepted) & ~abort_accepted;

      if (done_unexpected && done_taken)
        protocol_errors <= protocol_errors + 32'd1;

      unique case (state)
        E_TABLE: begin
          if (table_ready)
            state <= E_IDLE;
        end

        // Fill the LUN table, and clear the slot table for reads
        E_INIT: begin
          init_index <= init_index + 1'b1;
          if (32'(init_index) < LUN_COUNT - 1)
            lun_index <= lun_index + 1'b1;
          if ((!init_read && 32'(init_index) == LUN_COUNT - 1)
              || (init_read && 32'(init_index) == INIT_COUNT - 1)) begin
            engine_mode <= init_read ? ENGINE_READ : ENGINE_RECORD;
            state       <= E_IDLE;
          end
        end

        // Choose the next task; E_DISPATCH starts it one cycle later
        E_IDLE: begin
          state <= E_DISPATCH;
          task_next <= T_NONE;
          if (start_record_pending) begin
            task_next <= T_START_RECORD;
          end else if (start_read_pending) begin
            task_next <= T_START_READ;
          end else if (reset_waiting != '0) begin
            task_next     <= T_RESET;
            reset_channel <= reset_pick;
          end else if (flush_scan_pending) begin
            task_next <= T_FLUSH_SCAN;
          end else if (done_any && !count_blocked[done_pick]) begin
            task_next    <= T_DONE;
            done_channel <= done_pick;
            done_turn    <= done_pick + 1'b1;
          end else if (engine_mode == ENGINE_RECORD && !preparing && page_close_valid && stamp_ready && !(&closed)) begin
            task_next <= T_CLOSE;
          end else if (consume_pending) begin
            task_next <= T_CONSUME;
          end else begin
            turn <= (turn == 4'd10) ? 4'd0 : turn + 1'b1;
            if (turn == 4'd0) begin
              if (engine_mode == ENGINE_RECORD && release_waiting)
                task_next <= T_RELEASE;
              else
                release_checked <= 1'b1;
            end else if (turn <= 4'd8) begin
              if (engine_mode != ENGINE_NONE && !command_valid[3'(turn - 4'd1)]) begin
                task_next    <= T_SCAN;
                scan_channel <= 3'(turn - 4'd1);
              end
            end else if (engine_mode == ENGINE_READ) begin
              task_next     <= T_QUERY;
              query_offload <= (turn == 4'd10);
            end
          end
        end

        E_DISPATCH: begin
          state <= E_IDLE;
          unique case (task_next)
            T_START_RECORD: begin
              start_record_pending <= 1'b0;
              preparing            <= 1'b1;
              lun_ready            <= '0;
              all_ready            <= 1'b0;
              init_read            <= 1'b0;
              init_index           <= '0;
              lun_index            <= '0;
              closed               <= '0;
              released             <= '0;
              released_records     <= '0;
              slots                <= '0;
              limit                <= '1;
              programmed           <= '0;
              index_request        <= 1'b0;
              flush_scan_pending   <= 1'b0;
              for (int i = 0; i < 2; i++) begin
                index_state[i]   <= IDX_ERASE_WAIT;
                index_attempt[i] <= '0;
                index_row[i]     <= '0;
                index_aborted[i] <= 1'b0;
              end
              state <= E_INIT;
            end
            T_START_READ: begin
              start_read_pending <= 1'b0;
              init_read          <= 1'b1;
              init_index         <= '0;
              lun_index          <= '0;
              first_page         <= page_t'(read_first);
              first_group_next   <= read_first[COUNT_BITS-1:6] + 1'b1;
              last_page          <= page_t'(read_last);
              consumed           <= page_t'(read_first);
              reads_count        <= '0;
              slots              <= '0;
              consume_pending    <= 1'b0;
              reader_bit         <= 1'b0;
              offload_bit        <= 1'b0;
              state              <= E_INIT;
            end
            T_RESET: begin
              lun_index   <= {reset_channel, 2'd0};
              read_target <= E_RESET_CHECK;
              state       <= E_READ;
            end
            T_FLUSH_SCAN: begin
              flush_scan_pending <= 1'b0;
              flush_first        <= closed;
              lun_index          <= '0;
              read_target        <= E_FLUSH_SCAN;
              state              <= E_READ;
            end
            T_DONE: state <= E_DONE_PICK;
            T_CLOSE: state <= E_CLOSE;
            T_CONSUME: state <= E_CONSUME;
            T_RELEASE: begin
              lun_index   <= {released[2:0], released[5:4]};
              read_target <= E_RELEASE;
              state       <= E_READ;
            end
            T_SCAN: begin
              lun_index    <= {scan_channel, 2'd0};
              best_action  <= A_NONE;
              chosen_valid <= 1'b0;
              read_target  <= E_SCAN;
              state        <= E_READ;
            end
            T_QUERY: begin
              query_page <= page_t'(query_offload ? offload_page : reader_page);
              state      <= E_QUERY;
            end
            default: ;
          endcase
        end

        E_DONE_PICK: begin
          lun_index   <= {done_channel, done[done_channel].row.lun};
          read_target <= E_DONE;
          state       <= E_READ;
        end

        // Wait two cycles for the entry; the flush scan keeps lun_index two ahead of the entry
        E_READ: begin
          state <= E_HOLD;
          if (read_target == E_FLUSH_SCAN)
            lun_index <= lun_index + 1'b1;
        end

        E_HOLD: begin
          state <= read_target;
          if (read_target == E_FLUSH_SCAN)
            lun_index <= lun_index + 1'b1;
        end

        // Walk the four LUNs of the channel in three cycles each: register the hit, apply it, wait for the next
        E_RESET_CHECK: begin
          reset_hit <= reset_mask[entry_index] && outstanding[entry_index];
          lun_index <= lun_index + 1'b1;
          state     <= E_RESET;
        end

        E_RESET_WAIT: state <= E_RESET_CHECK;

        E_RESET: begin
          state <= E_RESET_WAIT;
          if (reset_hit) begin
            outstanding[entry_index] <= 1'b0;
            unique case (entry.kind)
              K_ERASE: begin
                if (!preparing)
                  erase_busy[reset_channel] <= 1'b0;
              end
              K_INDEX_ERASE: begin
                index_state[reset_channel[0]]   <= IDX_ERASE_WAIT;
                index_aborted[reset_channel[0]] <= 1'b1;
              end
              K_INDEX_PROGRAM: begin
                index_state[reset_channel[0]]   <= IDX_READY;
                index_aborted[reset_channel[0]] <= 1'b1;
              end
              default: ;
            endcase
          end
          reset_mask[entry_index] <= 1'b0;
          if (entry_index[1:0] == 2'd3) begin
            reset_pending[reset_channel] <= 1'b0;
            reset_real[reset_channel]    <= 1'b0;
            state                        <= E_IDLE;
          end
        end

        // First page not yet dispatched, over every LUN; each candidate is compared a cycle later
        E_FLUSH_SCAN: begin
          lun_index <= lun_index + 1'b1;
          if (entry_index == 5'(LUN_COUNT - 1))
            state <= E_FLUSH_END;
        end

        E_FLUSH_END: state <= E_FLUSH_WAIT;

        E_FLUSH_WAIT: state <= E_FLUSH_LIMIT;

        E_FLUSH_LIMIT: begin
          if (flush_end < limit)
            limit <= flush_end;
          state <= E_IDLE;
        end

        E_DONE: state <= E_MATCH;

        E_MATCH: state <= E_APPLY;

        E_APPLY: state <= E_COMMIT;

        E_COMMIT: begin
          state <= E_IDLE;
          if (done_taken) begin
            if (done_program) begin
              if (done_entry.failed)
                error_program_failure <= 1'b1;
              if (done_complete) begin
                if (commit_program_live)
                  outstanding[entry_index] <= 1'b0;
                if (done_failed && cut_full) begin
                  flash_full <= !flush;
                  if (entry.page < limit)
                    limit <= entry.page;
                end
              end
            end else if (done_erase) begin
              if (commit_erase_live) begin
                outstanding[entry_index] <= 1'b0;
                if (!preparing)
                  erase_busy[done_channel] <= 1'b0;
              end
            end else if (done_read) begin
              if (commit_read_live)
                outstanding[entry_index] <= 1'b0;
              read_counted        <= 1'b1;
              error_uncorrectable <= (done_entry.uncorrectable != '0);
            end else if (done_index_erase) begin
              if (commit_index_live)
                outstanding[entry_index] <= 1'b0;
              index_aborted[index_select] <= 1'b0;
              index_state[index_select]   <= done_entry.failed ? IDX_FAILED : IDX_READY;
            end else if (done_index_program) begin
              if (commit_index_live)
                outstanding[entry_index] <= 1'b0;
              index_aborted[index_select] <= 1'b0;
              index_state[index_select]   <= done_entry.failed ? IDX_FAILED : IDX_WRITTEN;
              if (done_entry.failed)
                error_program_failure <= 1'b1;
            end
          end
        end

        E_CLOSE: begin
          if (page_close_valid) begin
            closed <= closed + 1'b1;
            slots  <= slots + 1'b1;
          end
          state <= E_IDLE;
        end

        E_CONSUME: begin
          consume_pending <= 1'b0;
          if (consume_page >= consumed)
            consumed <= consume_page + 1'b1;
          if (slots != '0)
            slots <= slots - 1'b1;
          state <= E_IDLE;
        end

        // Free the oldest slot once its pair has programmed, and count the records that start in it
        E_RELEASE: state <= E_RELEASE_DECIDE;

        E_RELEASE_DECIDE: begin
          state <= E_IDLE;
          if (release_take) begin
            released   <= released + 1'b1;
            programmed <= programmed + 1'b1;
            slots      <= slots - 1'b1;
            state      <= E_COUNT_HOLD;
          end else if (release_drop) begin
            released <= released + 1'b1;
            slots    <= slots - 1'b1;
          end else begin
            release_checked <= 1'b1;
          end
        end

        E_COUNT_HOLD: state <= E_COUNT;

        E_COUNT: begin
          released_records <= released_records + 32'(slot_read_closed.record_count);
          state            <= E_IDLE;
        end

        // Scan the four LUNs of a channel in two cycles each: compare the pages, then choose
        E_SCAN: begin
          if (chosen_better) begin
            best_action <= chosen_action;
            best_rank   <= chosen_rank;
            best_key    <= chosen_key;
            best_lun    <= chosen_lun;
          end
          chosen_valid <= 1'b0;
          lun_index    <= lun_index + 1'b1;
          state        <= E_EVALUATE;
        end

        E_EVALUATE: begin
          chosen_valid  <= 1'b1;
          chosen_action <= evaluate_action;
          chosen_rank   <= evaluate_rank;
          chosen_key    <= entry.page;
          chosen_lun    <= entry_lun;
          state         <= E_COMPARE;
        end

        // Compare the LUN's work with the best so far; E_SCAN or E_SCAN_END takes it in the next cycle
        E_COMPARE: state <= (chosen_lun == 2'd3) ? E_SCAN_END : E_SCAN;

        E_SCAN_END: begin
          if (chosen_better) begin
            best_action <= chosen_action;
            best_rank   <= chosen_rank;
            best_key    <= chosen_key;
            best_lun    <= chosen_lun;
          end
          chosen_valid <= 1'b0;
          state        <= E_DECIDE;
        end

        E_DECIDE: begin
          lun_index   <= {scan_channel, best_lun};
          read_target <= E_ACT;
          state       <= (best_action == A_NONE || (best_action == A_LOST && count_blocked[scan_channel])) ? E_IDLE
                                                                                                      : E_READ;
        end

        E_ACT: begin
          state <= E_IDLE;
          unique case (best_action)
            A_SEARCH, A_LOCATE: state <= E_WALK;

            A_ABORT_ERASE: begin
              command_abort[scan_channel] <= 1'b1;
              state                       <= E_ISSUE;
            end

            A_LOST: begin
              reads_count <= reads_count + 1'b1;
              if (read_first_issue)
                slots <= slots + 1'b1;
              error_uncorrectable <= 1'b1;
              state               <= E_LOST;
            end

            // A page that would need a sixteenth attempt, or that no erased page can take, ends the recording
            A_ABANDON: begin
              flash_full <= !flush;
              if (entry.page < limit)
                limit <= entry.page;
            end

            A_INDEX_ERASE: begin
              if (index_erase_give_up) begin
                index_state[index_select] <= IDX_FAILED;
              end else begin
                index_attempt[index_select] <= index_attempt[index_select] + 4'd1;
                index_aborted[index_select] <= 1'b0;
                index_state[index_select]   <= IDX_ERASING;
                pending[entry_index]        <= 1'b1;
                state                       <= E_ISSUE;
              end
            end

            A_ERASE: begin
              if (erase_go && entry.erase_attempt != 4'd15) begin
                if (!preparing)
                  erase_busy[scan_channel] <= 1'b1;
                pending[entry_index]        <= 1'b1;
                state                       <= E_ISSUE;
              end
            end

            A_READ: begin
              if (read_first_issue)
                slots <= slots + 1'b1;
              pending[entry_index]        <= 1'b1;
              state                       <= E_ISSUE;
            end

            A_PROGRAM: begin
              pending[entry_index] <= 1'b1;
              state                <= E_ISSUE;
            end

            A_INDEX_PROGRAM: begin
              if (index_give_up) begin
                index_state[index_select] <= IDX_FAILED;
              end else begin
                index_attempt[index_select] <= index_attempt[index_select] + 4'd1;
                index_row[index_select]     <= index_next_row;
                index_aborted[index_select] <= 1'b0;
                index_state[index_select]   <= IDX_PROGRAMMING;
                state                       <= E_FETCH;
              end
            end

            default: ;
          endcase
        end

        E_WALK: begin
          if (walk_done)
            state <= E_IDLE;
        end

        E_LOST: state <= E_IDLE;

        // Present a command once its fields are in the channel's registers
        E_ISSUE: begin
          command_valid[scan_channel] <= 1'b1;
          state                       <= E_IDLE;
        end

        E_FETCH: state <= E_LOAD;

        E_LOAD: state <= E_LOAD_PAIR;

        E_LOAD_PAIR: state <= E_LOAD_LAST;

        E_LOAD_LAST: begin
          command_valid[scan_channel] <= 1'b1;
          pending[entry_index]        <= 1'b1;
          state                       <= E_IDLE;
        end

        E_QUERY: state <= E_QUERY_WAIT;

        E_QUERY_WAIT: state <= E_QUERY_HOLD;

        E_QUERY_HOLD: state <= E_ANSWER;

        // Drop the answer when a consume may race with it; the next query repeats it
        E_ANSWER: begin
          if (query_offload) begin
            offload_tag <= query_page;
            offload_bit <= answer_present;
          end else begin
            reader_tag                <= query_page;
            reader_bit                <= answer_present;
            reader_page_uncorrectable <= slot_uncorrectable;
          end
          state <= E_IDLE;
        end

        default: state <= E_IDLE;
      endcase

      // Reset notices; work accepted in the notice cycle is not aborted
      for (int c = 0; c < CHANNELS; c++)
        if (channel_reset[c]) begin
          reset_pending[c]     <= 1'b1;
          reset_real[c]        <= 1'b1;
          reset_mask[4*c +: 4] <= outstanding[4*c +: 4];
        end

      // Withdraw an erase that no channel has taken when power fails, or when the preparation stops, and recover it
      // as an aborted erase
      if (!erase_go)
        for (int c = 0; c < CHANNELS; c++)
          if (command_valid[c] && !command_ready[c] && command_op[c] == OP_ERASE_PAIR) begin
            command_valid[c]                     <= 1'b0;
            pending[{3'(c), command_lun[c]}]     <= 1'b0;
            outstanding[{3'(c), command_lun[c]}] <= 1'b1;
            reset_mask[{3'(c), command_lun[c]}]  <= 1'b1;
            reset_pending[c]                     <= 1'b1;
          end
    end
  end

endmodule
