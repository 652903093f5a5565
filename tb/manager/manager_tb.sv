// Flash manager self-check with throw-away channel, writer, reader and offload models

`timescale 1ns/1ps

module manager_tb;
  import recorder_pkg::*;

  localparam int BLOCKS  = 16;
  localparam int PPB     = 4;
  localparam int PAIRS   = BLOCKS / 2;
  localparam int RING    = 64;
  localparam int HOLDOFF = 48;
  localparam int FLUSH   = 24;
  localparam int DEADLINE = 60000;
  // An erase that the manager chose before it saw power fail or a write of idle can still be presented this long
  localparam int ISSUE_CYCLES = 16;
  localparam int SAMPLES  = 16;

  logic clk = 0;
  logic rst = 1;
  always #4 clk = ~clk;

  // DUT ports
  logic [7:0]        command_valid, command_ready;
  channel_command_t  command [8];
  logic [7:0]        done_valid, done_ready;
  channel_done_t     done [8];
  logic [7:0]        channel_reset;
  logic              page_close_valid, page_close_ready;
  page_header_t      page_close_header;
  logic [11:0]       page_close_slot;
  logic [31:0]       ring_tail_page;
  logic              record_start, record_stop, record_stopped;
  logic              replay_start;
  logic [31:0]       replay_first_page, replay_last_page;
  logic [63:0]       replay_start_time;
  logic              replay_go, replay_stop, replay_done;
  logic [31:0]       reader_page;
  logic              reader_page_present;
  logic [15:0]       reader_page_uncorrectable;
  logic              reader_page_consumed;
  logic [31:0]       offload_page;
  logic              offload_page_request, offload_page_present, offload_page_consumed;
  logic [11:0]       offload_page_slot;
  logic              record_enable;
  logic              mode_write;
  logic [1:0]        mode_write_value;
  logic              mode_write_refused;
  logic [1:0]        mode;
  logic              busy;
  logic [63:0]       replay_start_time_register;
  logic [31:0]       offload_start, offload_count;
  logic              ring_full, replay_holding_off, power_fail_seen, closing_index_written, index_valid;
  logic [31:0]       recording, pages_closed, pages_programmed, pages_read, ring_pages_used, last_page;
  logic              channel_count_valid;
  channel_count_t    channel_count;
  logic [31:0]       channel_programs [8], channel_fails [8], channel_erases [8], channel_reads [8];
  logic [31:0]       channel_uncorrectable [8], channel_corrected [8], channel_resets [8];
  logic              error_program_failure, error_uncorrectable, error_channel_reset;
  logic              power_fail, onfi_wp_n;
  logic              sdram_ready;

  flash_manager #(
    .BLOCKS_PER_LUN(BLOCKS), .PAGES_PER_BLOCK(PPB), .RING_PAGES(RING), .HOLDOFF_PAGES(HOLDOFF),
    .FLUSH_PAGES(FLUSH), .FLUSH_DEADLINE(DEADLINE), .CUT_ENTRIES(32), .STAMP_SAMPLES(SAMPLES)
  ) dut (
    .sys_clk(clk), .sys_rst(rst),
    .command_valid, .command_ready, .command, .done_valid, .done_ready, .done, .channel_reset,
    .page_close_valid, .page_close_ready, .page_close_header, .page_close_slot, .ring_tail_page,
    .record_start, .record_stop, .record_stopped,
    .replay_start, .replay_first_page, .replay_last_page, .replay_start_time, .replay_lead(32'd1000),
    .replay_go, .replay_stop, .replay_done,
    .reader_page, .reader_page_present, .reader_page_uncorrectable, .reader_page_consumed,
    .offload_page, .offload_page_request, .offload_page_present, .offload_page_slot, .offload_page_consumed,
    .record_enable, .mode_write, .mode_write_value, .mode_write_refused, .mode, .busy,
    .replay_start_time_register, .offload_start, .offload_count,
    .ring_full, .replay_holding_off, .power_fail_seen, .closing_index_written, .index_valid,
    .recording, .pages_closed, .pages_programmed, .pages_read, .ring_pages_used, .last_page,
    .channel_count_valid, .channel_count,
    .error_program_failure, .error_uncorrectable, .error_channel_reset,
    .power_fail, .onfi_wp_n, .sdram_ready
  );

  // A flash of 512 pages behind a ring of 1,024 slots, idle, for the width of the read window
  localparam int SMALL_BLOCKS = 4;
  localparam int SMALL_RING   = 1024;
  logic [1:0]  small_mode;
  logic        small_busy;

  flash_manager #(
    .BLOCKS_PER_LUN(SMALL_BLOCKS), .PAGES_PER_BLOCK(PPB), .RING_PAGES(SMALL_RING), .HOLDOFF_PAGES(HOLDOFF),
    .FLUSH_PAGES(FLUSH), .FLUSH_DEADLINE(DEADLINE), .CUT_ENTRIES(32), .STAMP_SAMPLES(SAMPLES)
  ) small_flash (
    .sys_clk(clk), .sys_rst(rst),
    .command_valid(), .command_ready('0), .command(), .done_valid('0), .done_ready(), .done('{default: '0}),
    .channel_reset('0),
    .page_close_valid(1'b0), .page_close_ready(), .page_close_header('0), .page_close_slot('0), .ring_tail_page(),
    .record_start(), .record_stop(), .record_stopped(1'b0),
    .replay_start(), .replay_first_page(), .replay_last_page(), .replay_start_time(), .replay_lead('0),
    .replay_go(), .replay_stop(), .replay_done(1'b0),
    .reader_page('0), .reader_page_present(), .reader_page_uncorrectable(), .reader_page_consumed(1'b0),
    .offload_page('0), .offload_page_request(1'b0), .offload_page_present(), .offload_page_slot(),
    .offload_page_consumed(1'b0),
    .record_enable(), .mode_write(1'b0), .mode_write_value('0), .mode_write_refused(), .mode(small_mode),
    .busy(small_busy),
    .replay_start_time_register('0), .offload_start('0), .offload_count('0),
    .ring_full(), .replay_holding_off(), .power_fail_seen(), .closing_index_written(), .index_valid(),
    .recording(), .pages_closed(), .pages_programmed(), .pages_read(), .ring_pages_used(), .last_page(),
    .channel_count_valid(), .channel_count(),
    .error_program_failure(), .error_uncorrectable(), .error_channel_reset(),
    .power_fail(1'b0), .onfi_wp_n(), .sdram_ready(1'b1)
  );

  always @(posedge clk)
    if ($test$plusargs("debug_mode") && (mode_write || mode_write_refused))
      $display("  edge %0t: mode_write %0d value %0d refused %0d state %0d may %0d", $time, mode_write, mode_write_value,
               mode_write_refused, dut.control.state, dut.control.may_start);

  always @(posedge clk)
    if ($test$plusargs("debug_state") && dut.control.state != $past(dut.control.state))
      $display("  cycle %0d: control state %0d, stamp state %0d, search page %0d done %0d, shift %0d pages %0d", cycle,
               dut.control.state, dut.stamps.state, dut.stamps.search_page, dut.stamps.search_done, dut.stamps.group_last, dut.stamps.group);

  always @(posedge clk)
    if ($test$plusargs("debug_trace") && cycle > 270 && cycle < 330)
      $display("  trace %0d: pcv %0d pcr %0d engine %0d closed %0d stamp_ready %0d", cycle, page_close_valid,
               page_close_ready, dut.engine.state, dut.engine.closed, dut.engine.stamp_ready);

  always @(posedge clk)
    if ($test$plusargs("debug_close") && page_close_valid && page_close_ready)
      $display("  close %0d: stamp ready %0d state %0d group %0d clear %0d cv %0d", page_close_header.page_number,
               dut.stamps.close_ready, dut.stamps.state, dut.stamps.group, dut.stamps.clear, dut.stamps.close_valid);

  always @(posedge clk)
    if (dut.engine.done_unexpected && dut.engine.done_ready != 0)
      $display("  protocol error at cycle %0d: ch%0d op %0d attempt %0d page %0d row %0d/%0d/%0d; entry page %0d attempt %0d kind %0d spare %0d/%0d erase attempt %0d out %0d ab %0d/%0d rep %b",
               cycle, dut.engine.done_channel, dut.engine.done_entry.op, dut.engine.done_entry.attempt,
               dut.engine.done_entry.page_number, dut.engine.done_entry.row.lun, dut.engine.done_entry.row.block,
               dut.engine.done_entry.row.page, dut.engine.entry.page, dut.engine.entry.attempt, dut.engine.entry.kind,
               dut.engine.entry.spare_state, dut.engine.entry.spare_pair, dut.engine.entry.erase_attempt,
               dut.engine.outstanding[dut.engine.lun_index], dut.engine.entry.work_aborted, dut.engine.entry.erase_aborted,
               dut.engine.entry.reported);

  // The RAMs built without a read-during-write bypass must never read and write one address in one cycle
  int collisions;
  always @(posedge clk) begin
    if (!rst) begin
      if (dut.engine.slot_write_late && dut.engine.slot_read_late
          && dut.engine.slot_write_address_late == dut.engine.slot_read_address_late) begin
        collisions++;
        fail($sformatf("slot table read and written at slot %0d in one cycle", dut.engine.slot_read_address_late));
      end
      if (dut.engine.blocks.table_write && dut.engine.blocks.table_read
          && dut.engine.blocks.table_write_address == dut.engine.blocks.table_read_address) begin
        collisions++;
        fail($sformatf("bad-block table read and written at %0d in one cycle", dut.engine.blocks.table_read_address));
      end
      if (dut.engine.entry_stale) begin
        collisions++;
        fail($sformatf("LUN %0d used before its last write reached the LUN table", dut.engine.entry_index));
      end
      if (dut.stamps.sample_write && dut.stamps.sample_read
          && dut.stamps.sample_write_address == dut.stamps.sample_read_address) begin
        collisions++;
        fail($sformatf("stamp index read and written at %0d in one cycle", dut.stamps.sample_read_address));
      end
    end
  end

  // Sum the channel increments as the register file does, cleared when a recording starts
  always @(posedge clk) begin
    if (rst || record_start) begin
      for (int c = 0; c < 8; c++) begin
        channel_programs[c] <= 0;
        channel_fails[c] <= 0;
        channel_erases[c] <= 0;
        channel_reads[c] <= 0;
        channel_uncorrectable[c] <= 0;
        channel_corrected[c] <= 0;
        channel_resets[c] <= 0;
      end
    end else if (channel_count_valid) begin
      channel_programs[channel_count.channel]      <= channel_programs[channel_count.channel] + channel_count.programs;
      channel_fails[channel_count.channel]         <= channel_fails[channel_count.channel] + channel_count.fails;
      channel_erases[channel_count.channel]        <= channel_erases[channel_count.channel] + channel_count.erases;
      channel_reads[channel_count.channel]         <= channel_reads[channel_count.channel] + channel_count.reads;
      channel_uncorrectable[channel_count.channel] <= channel_uncorrectable[channel_count.channel]
                                                      + channel_count.uncorrectable;
      channel_corrected[channel_count.channel]     <= channel_corrected[channel_count.channel]
                                                      + channel_count.corrected;
      channel_resets[channel_count.channel]        <= channel_resets[channel_count.channel] + channel_count.resets;
    end
  end

  int replay_starts;
  always @(posedge clk) if (replay_start) replay_starts <= replay_starts + 1;

  // Results
  int errors;
  int passed;
  int failed;
  longint cycle;

  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20 || $test$plusargs("all_errors"))
      $display("  ERROR at cycle %0d: %s", cycle, text);
    if ($test$plusargs("stop_on_error")) begin
      $display("0 passed, 1 failed");
      $fatal(1);
    end
  endtask

  // Check the rate rules of the count stream: once in any 4 cycles, once per channel in any 256 cycles
  longint last_count_any;
  longint last_count [8];
  int     count_words;
  initial begin
    last_count_any = -1000;
    for (int c = 0; c < 8; c++) last_count[c] = -1000;
  end
  always @(posedge clk) begin
    if (!rst && channel_count_valid) begin
      count_words++;
      if (cycle - last_count_any < 4)
        fail($sformatf("channel counts %0d cycles apart", cycle - last_count_any));
      if (cycle - last_count[channel_count.channel] < 256)
        fail($sformatf("channel %0d counts %0d cycles apart", channel_count.channel,
                       cycle - last_count[channel_count.channel]));
      if (channel_count.programs > 2 || channel_count.uncorrectable > 16)
        fail($sformatf("channel count out of range: programs %0d, uncorrectable %0d", channel_count.programs,
                       channel_count.uncorrectable));
      last_count_any = cycle;
      last_count[channel_count.channel] = cycle;
    end
  end

  // Flash model
  typedef enum int {C_DIRTY, C_ERASED, C_GOOD, C_PARTIAL} cell_t;
  cell_t  cell_state [8][4][BLOCKS][PPB];
  int     cell_page  [8][4][BLOCKS][PPB];
  int     cell_tag   [8][4][BLOCKS][PPB];
  int     cell_flags [8][4][BLOCKS][PPB];
  longint cell_time  [8][4][BLOCKS][PPB];
  longint cell_records [8][4][BLOCKS][PPB];
  int     page_programs [int];
  int     reset_luns;
  int     aborted_erases;
  int     withdrawn_erases;
  int     ahead_erases_taken;
  int     index_programs;
  bit     erase_aborted_lun [8][4];

  // Directed hooks: reset a channel when an erase is presented, or when a completion enters its queue
  int     hook_erase_channel;
  int     hook_erase_delay;
  int     hook_done_channel;
  int     hook_done_op;
  int     hook_done_delay;
  int     hook_done_page;
  int     hook_busy_channel;
  int     hook_busy_programs;
  bit     hook_done_flush;
  int     hook_fired;
  int     hook_countdown;
  int     hook_target;
  bit     hook_flush;
  bit     program_fail_after_power [8];
  bit     program_fail_after_power_lun [8][4];
  int     failed_after_power_channel;
  int     failed_after_power_lun;
  int     failed_after_power_page;
  bit     hold_done_in_reset;
  int     fail_program_page;
  int     fail_program_attempt;
  int     hold_done_after_reset;
  int     done_hold [8];
  bit     erase_fail_next [8];
  bit     erase_fails [8][4][BLOCKS];

  // Faults
  int     program_fail_percent;
  int     plane_fail_percent;
  int     uncorrectable_percent;
  bit     slow_flash;
  bit     slow_erase;

  // Ring contents seen by the models: page number held in each slot, -1 while being written
  int slot_tag [RING];
  int page_uncorrectable [int];

  // Writer's headers of closed pages
  page_header_t written_header [int];

  // Channel model
  typedef struct {
    bit               active;
    channel_command_t cmd;
    longint           end_time;
    int               tag0;
    int               tag1;
    bit               ahead;
  } op_t;

  op_t           lun_op [8][4];
  channel_done_t done_queue [8][$];
  bit            in_reset [8];
  int            reset_left [8];
  bit            reset_flush [8];
  logic [7:0]    ready_enable;
  logic [7:0]    stall_mask;
  bit            lun_busy [8][4];
  int            erases_in_flight [8];

  // Recording phases seen at the ports
  bit            preparing;
  bit            prepare_stopping;
  bit            prepare_aborted;
  bit            prepare_reported;
  bit            record_stopping;
  longint        prepare_write_cycle;
  longint        prepare_stop_cycle;
  longint        record_start_cycle;
  int            record_starts;
  int            record_enables;
  int            writer_start_mark;
  longint        power_fail_cycles;
  int            power_fail_first_free;
  int            prepare_erases_running_max;
  int            prepare_erases [8][4][$];
  int            first_program_pair [8][4];

  // Block pairs as the completions taken show them: erased in this recording and not used since, or bad
  bit            pair_fresh [8][4][PAIRS];
  bit            pair_bad [8][4][PAIRS];
  bit            pair_bad_before [8][4][PAIRS];
  bit            index_erase_failed [2];
  bit            opened_after_stop [8][4];
  bit            page_taken [int];
  int            retry_page [8][4];
  int            retry_reserve [8][4];
  int            reserve_misses;
  bit            erase_presented [8];
  flash_row_t    erase_presented_row [8];
  bit            late_erase_reported [8];
  bit            second_erase_reported [8];
  bit            protect_reported;
  int            page_attempt [int];
  int            erase_attempt_taken [8][4][PAIRS];

  always_comb begin
    for (int c = 0; c < 8; c++)
      command_ready[c] = ready_enable[c] && command_valid[c] && !stall_mask[c]
                         && (!lun_busy[c][command[c].row.lun] || (command[c].op == OP_RESET_LUN && !in_reset[c]));
  end

  function automatic int block_of(input flash_row_t row, input int plane);
    return int'(row.block) + plane;
  endfunction

  task automatic check_program(input int c, input channel_command_t cmd);
    int planes;
    planes = (cmd.op == OP_PROGRAM_PAIR) ? 2 : 1;
    if (cmd.row.block[0] != 1'b0)
      fail($sformatf("ch%0d program to odd block %0d", c, cmd.row.block));
    if (int'(cmd.row.block) >= BLOCKS || int'(cmd.row.page) >= PPB) begin
      fail($sformatf("ch%0d program outside the flash: block %0d page %0d", c, cmd.row.block, cmd.row.page));
      return;
    end
    for (int p = 0; p < planes; p++) begin
      int b;
      b = block_of(cmd.row, p);
      if (cell_state[c][cmd.row.lun][b][cmd.row.page] != C_ERASED)
        fail($sformatf("ch%0d lun%0d block %0d page %0d programmed while not erased (%0d)", c, cmd.row.lun, b,
                       cmd.row.page, cell_state[c][cmd.row.lun][b][cmd.row.page]));
      for (int q = cmd.row.page + 1; q < PPB; q++)
        if (cell_state[c][cmd.row.lun][b][q] != C_ERASED)
          fail($sformatf("ch%0d lun%0d block %0d page %0d programmed after a later page", c, cmd.row.lun, b, cmd.row.page));
    end

    // Command fields
    if (cmd.op != OP_PROGRAM_INDEX) begin
      int g;
      g = int'(cmd.page_number);
      if (g % 8 != c) fail($sformatf("page %0d sent to channel %0d", g, c));
      if (((g / 16) % 4) != int'(cmd.row.lun)) fail($sformatf("page %0d sent to LUN %0d", g, cmd.row.lun));
      if (((g / 8) % 2) != 0) fail($sformatf("plane 0 page %0d has plane bit set", g));
      if (!written_header.exists(g)) fail($sformatf("program of page %0d that was never closed", g));
      if (cmd.op == OP_PROGRAM_PAIR && !written_header.exists(g + 8))
        fail($sformatf("program of page %0d that was never closed", g + 8));
      if (32'(cmd.slot) != 32'(g % RING)) fail($sformatf("page %0d from slot %0d", g, cmd.slot));
      else if (slot_tag[cmd.slot] != g) fail($sformatf("page %0d programmed from a slot holding %0d", g, slot_tag[cmd.slot]));
      if (cmd.op == OP_PROGRAM_PAIR) begin
        if (32'(cmd.slot_pair) != 32'((g + 8) % RING)) fail($sformatf("page %0d from slot %0d", g + 8, cmd.slot_pair));
        else if (slot_tag[cmd.slot_pair] != g + 8)
          fail($sformatf("page %0d programmed from a slot holding %0d", g + 8, slot_tag[cmd.slot_pair]));
      end
    end else begin
      if (!(c == 0 || c == 1) || cmd.row.lun != 0 || cmd.row.block != 0)
        fail($sformatf("index page on ch%0d lun %0d block %0d", c, cmd.row.lun, cmd.row.block));
      if (cmd.recording != recording)
        fail($sformatf("index page of recording %0d during recording %0d", cmd.recording, recording));
    end
  endtask

  bit reset_request [8];
  bit reset_request_flush [8];
  int reset_request_length [8];

  // Completions the channel model returned since record started, for the channel counters
  int model_programs [8];
  int model_erases [8];
  int model_reads [8];
  int model_corrected [8];
  int model_uncorrectable [8];

  always @(posedge clk)
    if (record_start)
      for (int c = 0; c < 8; c++) begin
        model_programs[c] = 0;
        model_erases[c] = 0;
        model_reads[c] = 0;
        model_corrected[c] = 0;
        model_uncorrectable[c] = 0;
      end

  task automatic push_done(input int c, input channel_done_t entry);
    done_queue[c].push_back(entry);
    if (!entry.failed) begin
      if (entry.op == OP_PROGRAM || entry.op == OP_PROGRAM_PAIR || entry.op == OP_PROGRAM_INDEX) model_programs[c]++;
      if (entry.op == OP_ERASE_PAIR) model_erases[c]++;
    end
    if (entry.op == OP_READ) begin
      model_reads[c]++;
      model_corrected[c] += int'(entry.corrected);
      model_uncorrectable[c] += $countones(entry.uncorrectable);
    end
    if ($test$plusargs("trace_ch0") && c == 0)
      $display("  trace %0d: ch0 done op %0d attempt %0d page %0d failed %0d", cycle, entry.op, entry.attempt,
               entry.page_number, entry.failed);
    if (hook_done_channel == c && int'(entry.op) == hook_done_op
        && (hook_done_page < 0 || int'(entry.page_number) == hook_done_page)) begin
      hook_done_channel = -1;
      hook_target       = c;
      hook_flush        = hook_done_flush;
      hook_countdown    = hook_done_delay + 1;
    end
  endtask

  // Block pair 0 of LUN 0 on channels 0 and 1 holds the closing index
  function automatic bit index_pair(input int c, input int l, input int pair);
    return c < 2 && l == 0 && pair == 0;
  endfunction

  function automatic bit pair_cells_erased(input int c, input int l, input int pair);
    for (int b = 2 * pair; b < 2 * pair + 2; b++)
      for (int q = 0; q < PPB; q++)
        if (cell_state[c][l][b][q] != C_ERASED) return 1'b0;
    return 1'b1;
  endfunction

  // Lowest block pair other than the given one that the LUN holds erased, or -1
  function automatic int erased_pair_held(input int c, input int l, input int except);
    for (int p = 0; p < PAIRS; p++)
      if (p != except && !index_pair(c, l, p) && pair_fresh[c][l][p]) return p;
    return -1;
  endfunction

  // After a stop without power fail no erase ahead is owed once the LUN has opened another block pair, and a LUN
  // with no usable block pair after its open one cannot hold a reserve
  function automatic bit reserve_exempt(input int c, input int l, input int pair);
    if (opened_after_stop[c][l]) return 1'b1;
    for (int p = pair + 1; p < PAIRS; p++)
      if (!index_pair(c, l, p) && !pair_bad[c][l][p]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic check_reserve(input int c, input int l, input int pair, input string what);
    if (!reserve_exempt(c, l, pair) && erased_pair_held(c, l, pair) < 0) begin
      reserve_misses++;
      fail($sformatf("ch%0d lun%0d %s in block pair %0d and holds no other erased block pair", c, l, what, pair));
    end
  endtask

  // Check a program as the channel takes it against the block pairs the LUN holds
  task automatic take_program(input int c, input int l, input channel_command_t cmd);
    int pair;
    int g;
    pair = int'(cmd.row.block) / 2;
    g = int'(cmd.page_number);
    if (pair >= PAIRS) return;
    if (first_program_pair[c][l] < 0) first_program_pair[c][l] = pair;

    // Open only a block pair erased in this recording and not used since
    if (cmd.row.page == 0 && !pair_fresh[c][l][pair])
      fail($sformatf("ch%0d lun%0d opens block pair %0d with page %0d, but the pair was not erased in this recording or was used since",
                     c, l, pair, g));

    // Retry a failed pair at page 0 of the reserve held when it failed
    if (retry_page[c][l] == g) begin
      if (retry_reserve[c][l] >= 0 && (cmd.row.page != 0 || pair != retry_reserve[c][l]))
        fail($sformatf("ch%0d lun%0d retries page %0d at block pair %0d page %0d instead of page 0 of its reserve, block pair %0d",
                       c, l, g, pair, cmd.row.page, retry_reserve[c][l]));
      retry_page[c][l] = -1;
    end

    if ($test$plusargs("debug_reserve") && (cmd.row.page == 0 || int'(cmd.row.page) == PPB - 1))
      $display("  reserve %0d: ch%0d lun%0d page %0d at block pair %0d page %0d, lowest other erased pair %0d", cycle, c,
               l, g, pair, cmd.row.page, erased_pair_held(c, l, pair));
    if (int'(cmd.row.page) == PPB - 1) check_reserve(c, l, pair, "fills its open block pair");
    if (cmd.row.page == 0 && record_stopping && !power_fail) opened_after_stop[c][l] = 1'b1;
    pair_fresh[c][l][pair] = 1'b0;
    page_taken[g] = 1'b1;
    if (cmd.op == OP_PROGRAM_PAIR) page_taken[g + 8] = 1'b1;
    page_attempt[g] = int'(cmd.attempt);
  endtask

  // Apply a completion that the manager takes; completions of an older attempt change nothing
  task automatic take_done(input int c, input channel_done_t entry);
    int l;
    int pair;
    l = int'(entry.row.lun);
    pair = int'(entry.row.block) / 2;
    if (pair >= PAIRS) return;
    if (entry.op == OP_ERASE_PAIR && int'(entry.attempt) == erase_attempt_taken[c][l][pair]) begin
      if (entry.failed) begin
        pair_bad[c][l][pair] = 1'b1;
        if (index_pair(c, l, pair)) index_erase_failed[c] = 1'b1;
      end else if (pair_cells_erased(c, l, pair)) begin
        pair_fresh[c][l][pair] = 1'b1;
      end
    end
    if ((entry.op == OP_PROGRAM || entry.op == OP_PROGRAM_PAIR) && entry.failed) begin
      int base;
      base = int'(entry.page_number) - 8 * ((int'(entry.page_number) / 8) % 2);
      if (page_attempt.exists(base) && page_attempt[base] == int'(entry.attempt) && retry_page[c][l] != base) begin
        pair_bad[c][l][pair] = 1'b1;
        check_reserve(c, l, pair, "reports a failed program");
        retry_page[c][l] = base;
        retry_reserve[c][l] = erased_pair_held(c, l, pair);
        page_taken.delete(base);
        page_taken.delete(base + 8);
      end
    end
  endtask

  // Checks on the command a channel is presented, before the channel takes it
  task automatic present_checks(input int c);
    bit erase_now;
    erase_now = command_valid[c] && command[c].op == OP_ERASE_PAIR;

    // No erase after power fail or after the preparation was stopped
    if (erase_now && (power_fail_cycles > ISSUE_CYCLES
                      || (prepare_stopping && cycle - prepare_stop_cycle > ISSUE_CYCLES))) begin
      if (!late_erase_reported[c])
        fail($sformatf("ch%0d is presented an erase of lun%0d block %0d %0d cycles after %s", c, command[c].row.lun,
                       command[c].row.block, power_fail_cycles > ISSUE_CYCLES ? power_fail_cycles
                                                                              : cycle - prepare_stop_cycle,
                       power_fail_cycles > ISSUE_CYCLES ? "power fail" : "the preparation was stopped"));
      late_erase_reported[c] = 1'b1;
    end else begin
      late_erase_reported[c] = 1'b0;
    end

    // An erase ahead that is presented counts against the channel as one in flight
    if (erase_now && !preparing && erases_in_flight[c] >= 1) begin
      if (!second_erase_reported[c])
        fail($sformatf("ch%0d is presented an erase ahead of lun%0d while another erase ahead runs", c,
                       command[c].row.lun));
      second_erase_reported[c] = 1'b1;
    end else begin
      second_erase_reported[c] = 1'b0;
    end

    // An erase presented at the last edge, not taken and gone now, was withdrawn
    if (erase_presented[c] && !(erase_now && command[c].row == erase_presented_row[c]) && power_fail) begin
      withdrawn_erases++;
      erase_aborted_lun[c][erase_presented_row[c].lun] = 1'b1;
    end
    erase_presented[c]     = erase_now && !command_ready[c];
    erase_presented_row[c] = command[c].row;

    // WP# only once every program and erase has ended
    if (!onfi_wp_n)
      for (int l = 0; l < 4; l++)
        if (lun_op[c][l].active && lun_op[c][l].cmd.op != OP_READ && !protect_reported) begin
          protect_reported = 1'b1;
          fail($sformatf("WP# asserted while ch%0d lun%0d runs operation %0d", c, l, lun_op[c][l].cmd.op));
        end
  endtask

  task automatic channel_step(input int c);
    // Done handshake
    if (done_valid[c] && done_ready[c]) begin
      if (done_queue[c].size() == 0) fail("done taken from an empty queue");
      else take_done(c, done_queue[c].pop_front());
    end

    // Erases presented after a stop, beside another erase ahead, or withdrawn
    present_checks(c);

    if (reset_request[c]) begin
      reset_request[c] = 1'b0;
      reset_channel(c, reset_request_flush[c], reset_request_length[c]);
    end

    // Reset in progress
    if (in_reset[c]) begin
      reset_left[c]--;
      channel_reset[c] <= 1'b0;
      if (reset_left[c] == 0) begin
        if ($test$plusargs("trace_ch0") && c == 0) $display("  trace %0d: ch0 reset notice", cycle);
        in_reset[c]      = 1'b0;
        channel_reset[c] <= 1'b1;
        done_hold[c]     = hold_done_after_reset;
      end
    end else begin
      channel_reset[c] <= 1'b0;
    end

    // Command handshake
    if (command_valid[c] && command_ready[c]) begin
      channel_command_t cmd;
      int l;
      cmd = command[c];
      if ($test$plusargs("trace_ch0") && c == 0)
        $display("  trace %0d: ch0 takes op %0d attempt %0d page %0d row %0d/%0d/%0d", cycle, cmd.op, cmd.attempt,
                 cmd.page_number, cmd.row.lun, cmd.row.block, cmd.row.page);
      l = int'(cmd.row.lun);
      if (cmd.op == OP_RESET_LUN) begin
        reset_luns++;
        if (!power_fail_seen) fail("RESET LUN before power fail");
        if (lun_op[c][l].active) begin
          if (lun_op[c][l].cmd.op != OP_ERASE_PAIR) fail("RESET LUN aborts a program or read");
          else if (!lun_op[c][l].ahead) fail($sformatf("RESET LUN aborts a preparation erase of ch%0d lun%0d", c, l));
          else begin
            erases_in_flight[c]--;
            aborted_erases++;
            erase_aborted_lun[c][l] = 1'b1;
          end
          lun_op[c][l].active = 1'b0;
        end
      end else begin
      if (lun_op[c][l].active) fail("command to a busy LUN");
      lun_op[c][l].active = 1'b1;
      lun_op[c][l].cmd    = cmd;
      unique case (cmd.op)
        OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX: begin
          check_program(c, cmd);
          if (!onfi_wp_n) fail("program while WP# is asserted");
          if (cmd.op != OP_PROGRAM_INDEX) begin
            take_program(c, l, cmd);
          end else begin
            index_programs++;
            pair_fresh[c][0][0] = 1'b0;
          end
          lun_op[c][l].tag0 = (cmd.op == OP_PROGRAM_INDEX) ? -6 : slot_tag[cmd.slot];
          lun_op[c][l].tag1 = (cmd.op == OP_PROGRAM_PAIR) ? slot_tag[cmd.slot_pair] : -2;
          lun_op[c][l].end_time = cycle + (slow_flash ? 400 : 40) + $urandom_range(0, slow_flash ? 400 : 80);
          for (int p = 0; p < ((cmd.op == OP_PROGRAM_PAIR) ? 2 : 1); p++)
            if (int'(cmd.row.block) + p < BLOCKS && int'(cmd.row.page) < PPB)
              cell_state[c][l][block_of(cmd.row, p)][cmd.row.page] = C_PARTIAL;
        end
        OP_ERASE_PAIR: begin
          if (!onfi_wp_n) fail("erase while WP# is asserted");
          lun_op[c][l].ahead = !preparing;
          if (lun_op[c][l].ahead) begin
            ahead_erases_taken++;
            erases_in_flight[c]++;
            if (erases_in_flight[c] > 1)
              fail($sformatf("ch%0d has %0d erases ahead in flight", c, erases_in_flight[c]));
          end
          if (cmd.row.block[0] != 1'b0 || cmd.row.page != 0) fail("erase row not a block pair start");
          if (int'(cmd.row.block) < BLOCKS) begin
            if (preparing) prepare_erases[c][l].push_back(int'(cmd.row.block) / 2);
            pair_fresh[c][l][int'(cmd.row.block) / 2] = 1'b0;
            erase_attempt_taken[c][l][int'(cmd.row.block) / 2] = int'(cmd.attempt);
          end
          lun_op[c][l].end_time = cycle + (slow_erase ? 8000 : slow_flash ? 1500 : 150) + $urandom_range(0, 150);
          for (int b = 0; b < 2; b++)
            for (int q = 0; q < PPB; q++)
              cell_state[c][l][int'(cmd.row.block) + b][q] = C_PARTIAL;
        end
        OP_READ: begin
          lun_op[c][l].end_time = cycle + (slow_flash ? 300 : 30) + $urandom_range(0, 60);
        end
        default: fail("unknown operation");
      endcase
      end
    end

    // Operations that end
    for (int l = 0; l < 4; l++) begin
      if (lun_op[c][l].active && cycle >= lun_op[c][l].end_time) begin
        channel_command_t cmd;
        channel_done_t    entry;
        cmd = lun_op[c][l].cmd;
        lun_op[c][l].active = 1'b0;
        entry = '0;
        entry.op      = cmd.op;
        entry.attempt = cmd.attempt;
        entry.row     = cmd.row;
        unique case (cmd.op)
          OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX: begin
            int planes;
            bit op_fail;
            bit index;
            index = (cmd.op == OP_PROGRAM_INDEX);
            planes = (cmd.op == OP_PROGRAM_PAIR) ? 2 : 1;
            op_fail = (($urandom_range(0, 99) < program_fail_percent)
                       || ((program_fail_after_power[c] || program_fail_after_power_lun[c][l]) && power_fail_seen))
                      && !index;
            if (op_fail && (program_fail_after_power[c] || program_fail_after_power_lun[c][l])) begin
              program_fail_after_power[c] = 1'b0;
              for (int c_armed = 0; c_armed < 8; c_armed++)
                for (int l_armed = 0; l_armed < 4; l_armed++)
                  program_fail_after_power_lun[c_armed][l_armed] = 1'b0;
              failed_after_power_channel = c;
              failed_after_power_lun = l;
              failed_after_power_page = int'(cmd.page_number);
            end
            if (int'(cmd.page_number) == fail_program_page && int'(cmd.attempt) == fail_program_attempt && !index)
              op_fail = 1'b1;
            for (int p = 0; p < planes; p++) begin
              int b;
              bit plane_fail;
              b = block_of(cmd.row, p);
              plane_fail = op_fail && (p == 0 || $urandom_range(0, 99) < plane_fail_percent);
              if (p == 1 && op_fail && plane_fail == 0 && $urandom_range(0, 1) == 0) plane_fail = 1;
              entry.page_number = cmd.page_number + 32'(8 * p);
              entry.row.block   = 11'(b);
              entry.failed      = plane_fail;
              if (!plane_fail) begin
                int tag_now;
                tag_now = index ? -6 : slot_tag[(p == 0) ? cmd.slot : cmd.slot_pair];
                cell_state[c][l][b][cmd.row.page] = C_GOOD;
                cell_page [c][l][b][cmd.row.page] = int'(entry.page_number);
                cell_tag  [c][l][b][cmd.row.page] = ((p == 0 ? lun_op[c][l].tag0 : lun_op[c][l].tag1) == tag_now)
                                                    ? tag_now : -3;
                cell_flags[c][l][b][cmd.row.page] = index ? (1 << PAGE_FLAG_INDEX) : 0;
                cell_time [c][l][b][cmd.row.page] = cycle;
                cell_records[c][l][b][cmd.row.page] = longint'(cmd.index_records);
                if (!index) begin
                  int g;
                  g = int'(entry.page_number);
                  page_programs[g] = page_programs.exists(g) ? page_programs[g] + 1 : 1;
                end
              end
              push_done(c, entry);
            end
          end
          OP_ERASE_PAIR: begin
            if (lun_op[c][l].ahead) erases_in_flight[c]--;
            entry.failed = erase_fails[c][l][cmd.row.block] || erase_fail_next[c];
            erase_fail_next[c] = 1'b0;
            for (int b = 0; b < 2; b++)
              for (int q = 0; q < PPB; q++)
                cell_state[c][l][int'(cmd.row.block) + b][q] = entry.failed ? C_PARTIAL : C_ERASED;
            push_done(c, entry);
          end
          OP_READ: begin
            int b;
            int g;
            b = int'(cmd.row.block);
            g = int'(cmd.page_number);
            entry.page_number = cmd.page_number;
            if (b >= BLOCKS || int'(cmd.row.page) >= PPB) begin
              fail($sformatf("read of page %0d outside the flash", g));
            end else if (cell_state[c][l][b][cmd.row.page] != C_GOOD) begin
              fail($sformatf("read of page %0d at ch%0d lun%0d block %0d page %0d that holds no page", g, c, l, b,
                             cmd.row.page));
              slot_tag[cmd.slot] = -4;
            end else begin
              if (cell_page[c][l][b][cmd.row.page] != g)
                fail($sformatf("read of page %0d returned page %0d", g, cell_page[c][l][b][cmd.row.page]));
              slot_tag[cmd.slot] = cell_tag[c][l][b][cmd.row.page];
            end
            if ($urandom_range(0, 99) < uncorrectable_percent)
              entry.uncorrectable = 16'(1 << $urandom_range(0, 15));
            entry.corrected = 10'($urandom_range(0, 9));
            page_uncorrectable[g] = int'(entry.uncorrectable);
            push_done(c, entry);
          end
          default: ;
        endcase
      end
    end

    // Directed resets
    if (hook_busy_channel == c && !in_reset[c]) begin
      int programs;
      programs = 0;
      for (int l = 0; l < 4; l++)
        if (lun_op[c][l].active && lun_op[c][l].cmd.op == OP_PROGRAM_PAIR) programs++;
      if (programs >= hook_busy_programs) begin
        hook_busy_channel = -1;
        reset_channel(c, 1'b1, 8);
        hook_fired++;
      end
    end
    if (hook_countdown > 0 && hook_target == c) begin
      hook_countdown--;
      if (hook_countdown == 0 && !in_reset[c]) begin
        reset_channel(c, hook_flush, 8);
        hook_fired++;
      end
    end
    if (hook_erase_channel == c && hook_countdown == 0 && command_valid[c] && command[c].op == OP_ERASE_PAIR
        && !in_reset[c]) begin
      hook_erase_channel = -1;
      hook_target        = c;
      hook_flush         = 1'b1;
      hook_countdown     = hook_erase_delay + 1;
      if (hook_erase_delay == 0) begin
        reset_channel(c, 1'b1, 8);
        hook_countdown = 0;
        hook_fired++;
      end
    end

    for (int l = 0; l < 4; l++)
      lun_busy[c][l] = lun_op[c][l].active || in_reset[c];
    ready_enable[c] <= !in_reset[c] && ($urandom_range(0, 3) != 0);
    if (done_hold[c] > 0) done_hold[c]--;
    done_valid[c] <= ((in_reset[c] && (reset_flush[c] || hold_done_in_reset)) || done_hold[c] > 0) ? 1'b0
                     : (done_queue[c].size() != 0);
    if (done_queue[c].size() != 0)
      done[c] <= done_queue[c][0];
  endtask

  // Abort everything on a channel, as an ecc or onfi reset does
  task automatic reset_channel(input int c, input bit flush_completions, input int length);
    for (int l = 0; l < 4; l++) begin
      if (lun_op[c][l].active) begin
        channel_command_t cmd;
        cmd = lun_op[c][l].cmd;
        if (cmd.op == OP_ERASE_PAIR && lun_op[c][l].ahead) erases_in_flight[c]--;
        if (cmd.op == OP_PROGRAM || cmd.op == OP_PROGRAM_PAIR) begin
          page_taken.delete(int'(cmd.page_number));
          page_taken.delete(int'(cmd.page_number) + 8);
        end
        lun_op[c][l].active = 1'b0;
      end
    end
    if (flush_completions)
      done_queue[c].delete();
    in_reset[c]    = 1'b1;
    reset_flush[c] = flush_completions;
    reset_left[c]  = length;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      for (int c = 0; c < 8; c++) begin
        done_queue[c].delete();
        for (int l = 0; l < 4; l++) begin
          lun_op[c][l].active = 1'b0;
          lun_busy[c][l] = 1'b0;
        end
        in_reset[c] = 1'b0;
        reset_request[c] = 1'b0;
        erases_in_flight[c] = 0;
      end
      done_valid    <= '0;
      channel_reset <= '0;
      ready_enable  <= '0;
    end else begin
      for (int c = 0; c < 8; c++)
        channel_step(c);
    end
  end

  // Fresh block pair state and phase flags when a record write is accepted
  task automatic begin_recording();
    preparing                  = 1'b1;
    prepare_stopping           = 1'b0;
    prepare_aborted            = 1'b0;
    prepare_reported           = 1'b0;
    record_stopping            = 1'b0;
    prepare_write_cycle        = cycle;
    writer_start_mark          = record_starts;
    prepare_erases_running_max = 0;
    for (int c = 0; c < 2; c++) index_erase_failed[c] = 1'b0;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++) begin
        prepare_erases[c][l].delete();
        first_program_pair[c][l] = -1;
        opened_after_stop[c][l]  = 1'b0;
        retry_page[c][l]         = -1;
        erase_aborted_lun[c][l]  = 1'b0;
        for (int p = 0; p < PAIRS; p++) begin
          pair_fresh[c][l][p]      = 1'b0;
          pair_bad_before[c][l][p] = pair_bad[c][l][p];
        end
      end
    page_taken.delete();
    page_attempt.delete();
    written_header.delete();
  endtask

  // Every LUN holds two erased block pairs, or all it has, and both index pairs are erased, before logging starts
  task automatic check_prepared();
    int    short_luns;
    int    running;
    string first_short;
    short_luns = 0;
    running    = 0;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++) begin
        int usable;
        int held;
        usable = 0;
        held   = 0;
        for (int p = 0; p < PAIRS; p++)
          if (!index_pair(c, l, p)) begin
            if (!pair_bad[c][l][p]) usable++;
            if (pair_fresh[c][l][p]) held++;
          end
        if (held < ((usable < 2) ? usable : 2)) begin
          if (short_luns == 0) first_short = $sformatf("ch%0d lun%0d holds %0d", c, l, held);
          short_luns++;
        end
        if (lun_op[c][l].active && lun_op[c][l].cmd.op == OP_ERASE_PAIR) running++;
      end
    if (short_luns != 0)
      fail($sformatf("record_start with %0d LUNs short of two erased block pairs, first %s", short_luns, first_short));
    for (int c = 0; c < 2; c++)
      if (!pair_fresh[c][0][0] && !index_erase_failed[c])
        fail($sformatf("record_start before the index block pair of ch%0d was erased", c));
    if (running != 0) fail($sformatf("record_start with %0d erases running", running));
  endtask

  // Smallest page that no channel has taken a program of, failed and cut-short programs not counted
  function automatic int first_free_page();
    int g;
    g = 0;
    while (page_taken.exists(g)) g++;
    return g;
  endfunction

  // Preparation, start and power fail as seen at the ports
  bit record_enable_before;
  always @(posedge clk) begin
    if (rst) begin
      power_fail_cycles    = 0;
      record_enable_before = 1'b0;
    end else begin
      power_fail_cycles = power_fail ? power_fail_cycles + 1 : 0;
      if (power_fail_cycles == 1) power_fail_first_free = first_free_page();
      if (power_fail && preparing && !prepare_stopping) begin
        prepare_stopping   = 1'b1;
        prepare_stop_cycle = cycle;
      end

      if (record_enable && !record_enable_before) record_enables++;
      record_enable_before = record_enable;
      if (record_stop) record_stopping = 1'b1;

      if (record_start) begin
        record_starts++;
        record_start_cycle = cycle;
        if (!record_enable) fail("record_start without record_enable");
        if (preparing) check_prepared();
        preparing = 1'b0;
      end else if (preparing && prepare_stopping && mode == MODE_IDLE && !busy) begin
        preparing        = 1'b0;
        prepare_stopping = 1'b0;
        prepare_aborted  = 1'b1;
      end else if (preparing) begin
        int running;
        if ((mode != MODE_IDLE || !busy || record_enable) && !prepare_reported) begin
          prepare_reported = 1'b1;
          fail($sformatf("during the preparation MODE reads %0d, BUSY %0d, record_enable %0d", mode, busy,
                         record_enable));
        end
        running = 0;
        for (int c = 0; c < 8; c++)
          for (int l = 0; l < 4; l++)
            if (lun_op[c][l].active && lun_op[c][l].cmd.op == OP_ERASE_PAIR) running++;
        if (running > prepare_erases_running_max) prepare_erases_running_max = running;
        if (page_close_valid && page_close_ready)
          fail($sformatf("page %0d closed before record_start", page_close_header.page_number));
      end
    end
  end

  // Writer model
  int  writer_next;
  bit  writer_run;
  bit  writer_stop_request;
  int  writer_gap_max;
  bit  index_clean_end;

  // Stamp of page 0, moved to put the wrap of the time base inside a recording
  longint stamp_base = 0;

  function automatic page_header_t make_header(input int g);
    page_header_t header;
    header = '0;
    header.page_number  = 32'(g);
    header.recording    = recording;
    header.first_record = (g % 5 == 0) ? 16'd64 : ((g % 7 == 0) ? 16'hFFFF : 16'(100 + g % 500));
    header.used_bytes   = 16'd16384;
    header.record_count = 16'(g % 50 + 1);
    header.min_stamp    = 64'(stamp_base) + 64'(g) * 64'd1000;
    header.max_stamp    = 64'(stamp_base) + 64'(g) * 64'd1000 + 64'd500;
    return header;
  endfunction

  task automatic writer_close(input int g, input bit last);
    // Start writing page g only when its slot is free, and never over a slot a program still reads
    while (!(32'(g) < ring_tail_page + 32'(RING))) @(negedge clk);
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        if (lun_op[c][l].active && (lun_op[c][l].cmd.op == OP_PROGRAM || lun_op[c][l].cmd.op == OP_PROGRAM_PAIR)
            && (32'(lun_op[c][l].cmd.slot) == 32'(g % RING)
                || (lun_op[c][l].cmd.op == OP_PROGRAM_PAIR && 32'(lun_op[c][l].cmd.slot_pair) == 32'(g % RING))))
          fail($sformatf("ring slot %0d overwritten by page %0d while a program of it is in flight", g % RING, g));
    slot_tag[g % RING] = -1;
    repeat ($urandom_range(1, writer_gap_max)) @(negedge clk);
    written_header[g] = make_header(g);
    if (last) written_header[g].flags = 16'(1 << PAGE_FLAG_CLOSED_EARLY);
    page_close_header <= written_header[g];
    page_close_slot   <= 12'(g % RING);
    page_close_valid  <= 1'b1;
    @(negedge clk);
    while (!page_close_ready) @(negedge clk);
    @(negedge clk);
    page_close_valid <= 1'b0;
    slot_tag[g % RING] = g;
  endtask

  // Writes pages until asked to stop, then pads and closes one last page
  bit writer_done;

  task automatic writer(input int pages_wanted);
    writer_done = 1'b0;
    writer_next = 0;

    // Start on record_start as the log writer does
    while (record_starts == writer_start_mark) begin
      if (prepare_aborted) begin
        writer_done = 1'b1;
        return;
      end
      @(negedge clk);
    end
    while (writer_next < pages_wanted && !writer_stop_request) begin
      writer_close(writer_next, 1'b0);
      writer_next++;
    end
    while (!writer_stop_request) @(negedge clk);
    if ($urandom_range(0, 1) == 1 && !power_fail) begin
      writer_close(writer_next, 1'b1);
      writer_next++;
    end
    repeat (3) @(negedge clk);
    index_clean_end = 1'b1;
    record_stopped <= 1'b1;
    @(negedge clk);
    record_stopped <= 1'b0;
    writer_done = 1'b1;
  endtask

  always @(posedge clk)
    if (record_stop) writer_stop_request <= 1'b1;

  // Release check: a released page has a clean copy in flash
  int released_seen;
  always @(posedge clk) begin
    if (rst || record_start) begin
      released_seen <= 0;
    end else if (mode == MODE_RECORD || busy) begin
      for (int g = released_seen; g < int'(ring_tail_page); g++) begin
        if (g < int'(pages_closed) && 32'(g) < dut.engine.program_limit && !page_has_copy(g))
          fail($sformatf("page %0d released without a clean copy", g));
        for (int c = 0; c < 8; c++)
          for (int l = 0; l < 4; l++)
            if (lun_op[c][l].active
                && (lun_op[c][l].cmd.op == OP_PROGRAM || lun_op[c][l].cmd.op == OP_PROGRAM_PAIR)
                && (int'(lun_op[c][l].cmd.page_number) == g
                    || (lun_op[c][l].cmd.op == OP_PROGRAM_PAIR && int'(lun_op[c][l].cmd.page_number) + 8 == g)))
              fail($sformatf("page %0d released while a program of it is in flight", g));
      end
      released_seen <= int'(ring_tail_page);
    end
  end

  function automatic bit page_has_copy(input int g);
    int c;
    int l;
    c = g % 8;
    l = (g / 16) % 4;
    for (int b = 0; b < BLOCKS; b++)
      for (int q = 0; q < PPB; q++)
        if (cell_state[c][l][b][q] == C_GOOD && cell_page[c][l][b][q] == g && cell_tag[c][l][b][q] == g
            && b % 2 == (g / 8) % 2)
          return 1'b1;
    return 1'b0;
  endfunction

  // Register access
  task automatic write_mode(input logic [1:0] value, output bit refused);
    @(negedge clk);
    mode_write_value = value;
    mode_write       = 1'b1;
    @(negedge clk);
    mode_write       = 1'b0;
    refused          = mode_write_refused;
    if (value == MODE_RECORD && !refused) begin_recording();
    if (value == MODE_IDLE && preparing && !prepare_stopping) begin
      prepare_stopping   = 1'b1;
      prepare_stop_cycle = cycle - 1;
    end
    if ($test$plusargs("debug_mode"))
      $display("  write_mode %0d at cycle %0d: refused %0d", value, cycle, refused);
  endtask

  task automatic wait_idle(input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(mode == MODE_IDLE && !busy)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s did not return to idle", what));
        return;
      end
    end
  endtask

  // Write record and wait until the preparation ends and MODE reads record
  task automatic start_recording(output bit started);
    bit refused;
    started             = 1'b0;
    writer_stop_request = 1'b0;
    writer_done         = 1'b0;
    writer_next         = 0;
    write_mode(MODE_RECORD, refused);
    if (refused) begin
      fail("record refused");
      return;
    end
    while (record_starts == writer_start_mark) begin
      @(negedge clk);
      if (prepare_aborted) return;
      if (cycle - prepare_write_cycle > 100000) begin
        fail("record_start did not follow the record write");
        return;
      end
    end

    // MODE reads record and BUSY clears with the start pulse
    for (int wait_cycles = 0; wait_cycles < 3 && !(mode == MODE_RECORD && !busy); wait_cycles++) @(negedge clk);
    if (mode != MODE_RECORD || busy) fail($sformatf("after record_start MODE reads %0d and BUSY %0d", mode, busy));
    if (!onfi_wp_n) fail("WP# asserted while recording");
    started = 1'b1;
  endtask

  // Record a number of pages and stop
  task automatic record(input int pages, input int stop_after);
    bit refused;
    bit started;
    start_recording(started);
    if (!started) return;
    fork
      writer(pages);
    join_none
    // Fail rather than wait for the time-out when the pages stop closing
    begin
      int last_next;
      longint last_change;
      last_next   = writer_next;
      last_change = cycle;
      while (writer_next < stop_after && cycle - last_change < 400000) begin
        @(negedge clk);
        if (writer_next != last_next) begin
          last_next   = writer_next;
          last_change = cycle;
        end
      end
      if (writer_next < stop_after) fail($sformatf("no page closed for 400000 cycles after page %0d", writer_next));
    end
    write_mode(MODE_IDLE, refused);
    if (refused) fail("idle refused");
    if (!(mode == MODE_RECORD && busy) && !(mode == MODE_IDLE)) fail("MODE does not read record with BUSY while stopping");
    wait_idle(400000, "record stop");
    while (!writer_done) @(negedge clk);
  endtask

  // Check every page of the recording once, by its latest clean copy, against the layout rule
  task automatic check_layout(input int last);
    for (int c = 0; c < 8; c++) begin
      for (int l = 0; l < 4; l++) begin
        int previous;
        previous = -1;
        for (int g = 16 * l + c; g <= last; g += 64) begin
          int found;
          int position;
          longint newest;
          found = -1;
          newest = -1;
          for (int b = 0; b < BLOCKS; b += 2)
            for (int q = 0; q < PPB; q++)
              if (cell_state[c][l][b][q] == C_GOOD && cell_page[c][l][b][q] == g && cell_time[c][l][b][q] > newest) begin
                newest = cell_time[c][l][b][q];
                found  = (b / 2) * PPB + q;
              end
          if (found < 0) begin
            fail($sformatf("page %0d has no clean copy", g));
          end else begin
            if (found <= previous)
              fail($sformatf("page %0d is placed before the previous pair of its LUN", g));
            previous = found;
            if (g + 8 <= last) begin
              int b;
              int q;
              b = (found / PPB) * 2 + 1;
              q = found % PPB;
              if (!(cell_state[c][l][b][q] == C_GOOD && cell_page[c][l][b][q] == g + 8))
                fail($sformatf("page %0d is not beside its pair page %0d", g + 8, g));
            end
          end
        end
      end
    end
  endtask

  // Reader: consume the replayed pages in order
  int reader_errors_before;
  task automatic reader(input int first, input int last, input bit stop_early, input int stop_at);
    while (!replay_go) @(negedge clk);
    if (int'(pages_read) < ((last - first + 1 < HOLDOFF) ? last - first + 1 : HOLDOFF))
      fail($sformatf("replay_go with %0d pages read", pages_read));
    for (int g = first; g <= last; g++) begin
      reader_page <= 32'(g);
      @(negedge clk);
      @(negedge clk);
      while (!reader_page_present) @(negedge clk);
      if (slot_tag[g % RING] != g)
        fail($sformatf("replay page %0d: slot %0d holds %0d", g, g % RING, slot_tag[g % RING]));
      if (page_uncorrectable.exists(g) && int'(reader_page_uncorrectable) != page_uncorrectable[g])
        fail($sformatf("replay page %0d: uncorrectable %h, expected %h", g, reader_page_uncorrectable,
                       page_uncorrectable[g]));
      repeat ($urandom_range(0, 10)) @(negedge clk);
      reader_page_consumed <= 1'b1;
      @(negedge clk);
      reader_page_consumed <= 1'b0;
      if (stop_early && g == stop_at) return;
    end
    replay_done <= 1'b1;
    @(negedge clk);
    replay_done <= 1'b0;
  endtask

  task automatic replay(input longint start_time, input int expected_first, input int last);
    bit refused;
    replay_start_time_register <= 64'(start_time);
    @(negedge clk);
    write_mode(MODE_REPLAY, refused);
    if (refused) begin
      fail("replay refused");
      return;
    end
    if (expected_first > last) begin
      wait_idle(10000, "empty replay");
      return;
    end
    while (!replay_start) @(negedge clk);
    if (int'(replay_first_page) != expected_first)
      fail($sformatf("replay starts at page %0d, expected %0d", replay_first_page, expected_first));
    if (int'(replay_last_page) != last)
      fail($sformatf("replay ends at page %0d, expected %0d", replay_last_page, last));
    reader(expected_first, last, 1'b0, 0);
    wait_idle(200000, "replay");
  endtask

  task automatic offload(input int first, input int count, input int last);
    bit refused;
    int end_page;
    offload_start <= 32'(first);
    offload_count <= 32'(count);
    @(negedge clk);
    write_mode(MODE_OFFLOAD, refused);
    if (refused) begin
      fail("offload refused");
      return;
    end
    repeat (2) @(negedge clk);
    while (busy) @(negedge clk);
    if (mode != MODE_OFFLOAD) fail("MODE does not read offload");
    end_page = (first + count - 1 < last) ? first + count - 1 : last;
    for (int g = first; g <= end_page; g++) begin
      offload_page         <= 32'(g);
      offload_page_request <= 1'b1;
      @(negedge clk);
      @(negedge clk);
      while (!offload_page_present) @(negedge clk);
      if (32'(offload_page_slot) != 32'(g % RING)) fail("offload slot");
      if (slot_tag[g % RING] != g)
        fail($sformatf("offload page %0d: slot holds %0d", g, slot_tag[g % RING]));
      repeat ($urandom_range(0, 5)) @(negedge clk);
      offload_page_consumed <= 1'b1;
      offload_page_request  <= 1'b0;
      @(negedge clk);
      offload_page_consumed <= 1'b0;
    end
    write_mode(MODE_IDLE, refused);
    wait_idle(100000, "offload");
  endtask

  // Fresh start for every scenario
  task automatic restart();
    rst <= 1'b1;
    mode_write <= 1'b0;
    mode_write_value <= '0;
    page_close_valid <= 1'b0;
    page_close_header <= '0;
    page_close_slot <= '0;
    record_stopped <= 1'b0;
    replay_done <= 1'b0;
    reader_page <= '0;
    reader_page_consumed <= 1'b0;
    offload_page <= '0;
    offload_page_request <= 1'b0;
    offload_page_consumed <= 1'b0;
    replay_start_time_register <= '0;
    offload_start <= '0;
    offload_count <= '0;
    power_fail <= 1'b0;
    sdram_ready <= 1'b1;
    program_fail_percent = 0;
    plane_fail_percent = 50;
    uncorrectable_percent = 0;
    slow_flash = 0;
    slow_erase = 0;
    stall_mask = '0;
    writer_gap_max = 20;
    writer_stop_request = 1'b0;
    index_clean_end = 1'b0;
    hook_erase_channel = -1;
    hook_done_channel = -1;
    hook_done_page = -1;
    hook_busy_channel = -1;
    hook_busy_programs = 2;
    hook_countdown = 0;
    hook_fired = 0;
    reset_luns = 0;
    aborted_erases = 0;
    withdrawn_erases = 0;
    ahead_erases_taken = 0;
    index_programs = 0;
    reserve_misses = 0;
    failed_after_power_channel = -1;
    failed_after_power_lun = -1;
    failed_after_power_page = -1;
    preparing = 1'b0;
    prepare_stopping = 1'b0;
    prepare_aborted = 1'b0;
    record_stopping = 1'b0;
    protect_reported = 1'b0;
    page_programs.delete();
    page_taken.delete();
    page_attempt.delete();
    for (int c = 0; c < 8; c++) begin
      program_fail_after_power[c] = 1'b0;
      erase_fail_next[c] = 1'b0;
      erase_presented[c] = 1'b0;
      late_erase_reported[c] = 1'b0;
      second_erase_reported[c] = 1'b0;
      for (int l = 0; l < 4; l++) begin
        program_fail_after_power_lun[c][l] = 1'b0;
        erase_aborted_lun[c][l] = 1'b0;
        retry_page[c][l] = -1;
        opened_after_stop[c][l] = 1'b0;
        first_program_pair[c][l] = -1;
        for (int p = 0; p < PAIRS; p++) begin
          pair_fresh[c][l][p] = 1'b0;
          pair_bad[c][l][p] = 1'b0;
          erase_attempt_taken[c][l][p] = 0;
        end
      end
    end
    hold_done_in_reset = 1'b0;
    fail_program_page = -1;
    fail_program_attempt = 0;
    hold_done_after_reset = 0;
    for (int c = 0; c < 8; c++) done_hold[c] = 0;
    written_header.delete();
    page_uncorrectable.delete();
    for (int s = 0; s < RING; s++) slot_tag[s] = -5;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        for (int b = 0; b < BLOCKS; b++) begin
          erase_fails[c][l][b] = 1'b0;
          for (int q = 0; q < PPB; q++) begin
            cell_state[c][l][b][q] = C_DIRTY;
            cell_page[c][l][b][q]  = -1;
            cell_time[c][l][b][q]  = -1;
          end
        end
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    while (busy) @(negedge clk);
    repeat (5) @(negedge clk);
  endtask

  task automatic finish_scenario(input string name);
    if (dut.engine.protocol_errors != 0) fail($sformatf("%0d protocol errors counted", dut.engine.protocol_errors));
    if (errors == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors);
    end
    errors = 0;
  endtask

  // Random channel resets during a window
  bit reset_storm;
  int reset_interval;
  always @(posedge clk) begin
    if (!rst && reset_storm && $urandom_range(0, reset_interval) == 0) begin
      int c;
      c = $urandom_range(0, 7);
      if (!in_reset[c] && !reset_request[c]) begin
        reset_request_flush[c]  = $urandom_range(0, 1) == 1;
        reset_request_length[c] = $urandom_range(3, 40);
        reset_request[c]        = 1'b1;
      end
    end
  end

  // Scenarios
  task automatic scenario_basic();
    $display("scenario basic: record 200 pages, replay from page 0, offload");
    restart();
    record(200, 200);
    if (int'(last_page) != writer_next - 1) fail($sformatf("LAST_PAGE %0d, %0d pages closed", last_page, writer_next));
    if (int'(pages_programmed) != writer_next) fail($sformatf("PAGES_PROGRAMMED %0d", pages_programmed));
    if (!closing_index_written) fail("no closing index");
    if (onfi_wp_n) fail("WP# not asserted in idle");
    check_layout(int'(last_page));
    check_index(int'(last_page));
    replay(0, 0, int'(last_page));
    offload(37, 50, int'(last_page));
    check_counters();
    finish_scenario("basic");
  endtask

  // The closing index names the run length and the records whose final byte lies in the run
  task automatic check_index(input int last);
    int copies;
    longint records;
    bit continues;
    records = 0;
    for (int g = 0; g <= last; g++) records += written_header[g].record_count;
    if (written_header.exists(last + 1)) continues = (written_header[last + 1].first_record != 16'd64);
    else continues = !index_clean_end;
    if (continues && records != 0) records--;
    copies = 0;
    for (int c = 0; c < 2; c++)
      for (int q = 0; q < PPB; q++)
        if (cell_state[c][0][0][q] == C_GOOD && cell_flags[c][0][0][q][PAGE_FLAG_INDEX]) begin
          copies++;
          if (cell_page[c][0][0][q] != last + 1)
            fail($sformatf("closing index on ch%0d names a run of %0d pages, expected %0d", c, cell_page[c][0][0][q],
                           last + 1));
          if (cell_records[c][0][0][q] != records)
            fail($sformatf("closing index on ch%0d names %0d records, expected %0d", c, cell_records[c][0][0][q],
                           records));
        end
    if (copies == 0) fail("closing index not found in flash");
  endtask

  // Without faults every completion is taken, so each channel counter equals the model's count
  task automatic check_counters();
    repeat (10) @(negedge clk);
    for (int c = 0; c < 8; c++) begin
      if (int'(channel_programs[c]) != model_programs[c])
        fail($sformatf("CHANNEL_PROGRAMS(%0d) %0d, expected %0d", c, channel_programs[c], model_programs[c]));
      if (int'(channel_erases[c]) != model_erases[c])
        fail($sformatf("CHANNEL_ERASES(%0d) %0d, expected %0d", c, channel_erases[c], model_erases[c]));
      if (int'(channel_reads[c]) != model_reads[c])
        fail($sformatf("CHANNEL_READS(%0d) %0d, expected %0d", c, channel_reads[c], model_reads[c]));
      if (int'(channel_corrected[c]) != model_corrected[c])
        fail($sformatf("CHANNEL_CORRECTED(%0d) %0d, expected %0d", c, channel_corrected[c], model_corrected[c]));
      if (int'(channel_uncorrectable[c]) != model_uncorrectable[c])
        fail($sformatf("CHANNEL_UNCORR(%0d) %0d, expected %0d", c, channel_uncorrectable[c], model_uncorrectable[c]));
      if (channel_fails[c] != 0 || channel_resets[c] != 0)
        fail($sformatf("channel %0d counts %0d failures and %0d resets", c, channel_fails[c], channel_resets[c]));
    end
  endtask

  task automatic scenario_odd();
    $display("scenario odd: recordings that end without the pair pages, then a second recording");
    restart();
    record(45, 45);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    record(13, 13);
    if (recording != 2) fail("RECORDING did not count");
    check_layout(int'(last_page));
    uncorrectable_percent = 30;
    replay(0, 0, int'(last_page));
    check_counters();
    finish_scenario("odd");
  endtask

  task automatic scenario_program_fail();
    $display("scenario program_fail: failed programs retire block pairs and reprogram pairs");
    restart();
    program_fail_percent = 4;
    record(300, 300);
    program_fail_percent = 0;
    if (int'(last_page) != writer_next - 1) fail("LAST_PAGE");
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    $display("  program failures counted: %0d", sum(channel_fails));
    finish_scenario("program_fail");
  endtask

  function automatic int sum(input logic [31:0] values [8]);
    int total;
    total = 0;
    for (int c = 0; c < 8; c++) total += int'(values[c]);
    return total;
  endfunction

  task automatic scenario_bad_blocks();
    $display("scenario bad_blocks: erase failures skip block pairs");
    restart();
    for (int i = 0; i < 40; i++)
      erase_fails[$urandom_range(0, 7)][$urandom_range(0, 3)][2 * $urandom_range(0, PAIRS - 1)] = 1'b1;
    record(250, 250);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    // The next recording skips the same pairs without erasing them again
    record(100, 100);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    finish_scenario("bad_blocks");
  endtask

  task automatic scenario_resets();
    $display("scenario resets: channel resets during record and replay");
    restart();
    reset_interval = 300;
    reset_storm = 1;
    record(300, 300);
    reset_storm = 0;
    check_layout(int'(last_page));
    reset_storm = 1;
    replay(0, 0, int'(last_page));
    reset_storm = 0;
    repeat (200) @(negedge clk);
    replay(0, 0, int'(last_page));
    $display("  resets seen: %0d", sum(channel_resets));
    finish_scenario("resets");
  endtask

  task automatic scenario_mixed();
    $display("scenario mixed: failures, bad blocks, resets and uncorrectable sectors together");
    restart();
    program_fail_percent = 3;
    uncorrectable_percent = 10;
    for (int i = 0; i < 20; i++)
      erase_fails[$urandom_range(0, 7)][$urandom_range(0, 3)][2 * $urandom_range(0, PAIRS - 1)] = 1'b1;
    reset_interval = 500;
    reset_storm = 1;
    record(350, 350);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    reset_storm = 0;
    program_fail_percent = 0;
    finish_scenario("mixed");
  endtask

  // First page of the stamp index group that holds page g, for a recording of a number of pages
  function automatic int group_start(input int g, input int pages);
    int shift;
    shift = 0;
    while (((pages - 1) >> shift) >= SAMPLES) shift++;
    return (g >> shift) << shift;
  endfunction

  task automatic scenario_start_time();
    $display("scenario start_time: replay from the first page whose maximum stamp reaches the start");
    restart();
    record(120, 120);
    replay(64'd57000, group_start(57, int'(last_page) + 1), int'(last_page));
    replay(64'd57501, group_start(58, int'(last_page) + 1), int'(last_page));
    replay(64'd1, 0, int'(last_page));
    replay(64'd999999999, 999999, int'(last_page));
    record(12, 12);
    replay(64'd7400, 7, int'(last_page));
    replay(64'd7501, 8, int'(last_page));

    // Stamps pass 2^64 between pages 59 and 60
    stamp_base = -64'sd60000;
    record(120, 120);
    replay(-64'sd3000, group_start(57, int'(last_page) + 1), int'(last_page));
    replay(64'sd1, group_start(60, int'(last_page) + 1), int'(last_page));
    replay(-64'sd70000, 0, int'(last_page));
    replay(64'sd100000, 999999, int'(last_page));
    stamp_base = 0;
    finish_scenario("start_time");
  endtask

  task automatic scenario_backpressure();
    $display("scenario backpressure: slow flash fills the ring");
    restart();
    slow_flash = 1;
    writer_gap_max = 3;
    fork
      begin
        bit full_seen;
        full_seen = 0;
        repeat (100000) begin
          @(negedge clk);
          if (ring_full) full_seen = 1;
          if (int'(ring_pages_used) > RING) fail("more ring pages used than the ring holds");
        end
        if (!full_seen) fail($sformatf("ring never full, %0d pages used at the end, %0d closed", ring_pages_used, pages_closed));
      end
      record(300, 300);
    join
    slow_flash = 0;
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    finish_scenario("backpressure");
  endtask

  task automatic scenario_refusals();
    bit refused;
    $display("scenario refusals: MODE writes that must be refused");
    restart();
    writer_stop_request = 1'b0;
    writer_done = 1'b0;
    write_mode(MODE_RECORD, refused);
    if (refused) fail("record refused in idle");
    fork writer(1000); join_none

    // Refuse every start while the preparation runs
    repeat (20) @(negedge clk);
    write_mode(MODE_REPLAY, refused);
    if (!refused) fail("replay accepted during the preparation");
    write_mode(MODE_RECORD, refused);
    if (!refused) fail("record accepted during the preparation");
    write_mode(MODE_OFFLOAD, refused);
    if (!refused) fail("offload accepted during the preparation");
    while (record_starts == writer_start_mark && !prepare_aborted) @(negedge clk);
    repeat (200) @(negedge clk);
    write_mode(MODE_REPLAY, refused);
    if (!refused) fail("replay accepted while recording");
    write_mode(MODE_RECORD, refused);
    if (!refused) fail("record accepted while recording");
    write_mode(MODE_IDLE, refused);
    if (refused) fail("idle refused");
    write_mode(MODE_OFFLOAD, refused);
    if (!refused && busy) fail("offload accepted while busy");
    wait_idle(400000, "record stop");
    while (!writer_done) @(negedge clk);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    // Idle written while replay and offload start
    begin
      int starts;
      starts = replay_starts;
      replay_start_time_register <= 64'd3000;
      write_mode(MODE_REPLAY, refused);
      write_mode(MODE_IDLE, refused);
      if (refused) fail("idle refused during the replay start");
      wait_idle(20000, "replay start stopped");
      repeat (5) @(negedge clk);
      if (replay_starts != starts) fail("replay_start after idle was written");
      replay_start_time_register <= 64'd0;
      write_mode(MODE_REPLAY, refused);
      repeat (3) @(negedge clk);
      write_mode(MODE_IDLE, refused);
      wait_idle(20000, "replay start stopped");
      offload_start <= 0;
      offload_count <= 10;
      write_mode(MODE_OFFLOAD, refused);
      write_mode(MODE_IDLE, refused);
      wait_idle(20000, "offload start stopped");
      replay(0, 0, int'(last_page));
    end
    finish_scenario("refusals");
  endtask

  task automatic scenario_power_fail();
    $display("scenario power_fail: flush limit, no erase after power fail, closing index, WP#");
    restart();
    writer_gap_max = 2;
    slow_flash = 1;
    begin
      bit started;
      start_recording(started);
    end
    fork writer(100000); join_none
    repeat (20000) @(negedge clk);
    power_fail <= 1'b1;
    repeat (4) @(negedge clk);
    while (!(mode == MODE_IDLE && !busy)) @(negedge clk);
    if (!power_fail_seen) fail("power fail not seen");
    if (onfi_wp_n) fail("WP# not asserted after the closing index");
    if (!closing_index_written) fail("closing index not written");
    $display("  power fail: %0d pages closed, last page %0d", pages_closed, last_page);
    while (!writer_done) @(negedge clk);
    for (int g = 0; g <= int'(last_page); g++)
      if (!page_has_copy(g)) fail($sformatf("page %0d named by the closing index has no clean copy", g));
    check_index(int'(last_page));
    power_fail <= 1'b0;
    slow_flash = 0;
    repeat (10) @(negedge clk);
    replay(0, 0, int'(last_page));
    finish_scenario("power_fail");
  endtask

  task automatic scenario_flash_full();
    $display("scenario flash_full: the recording stops when a LUN has no block pair left");
    restart();
    begin
      bit started;
      start_recording(started);
    end
    fork writer(100000); join_none
    wait_idle(2000000, "flash full");
    $display("  flash full after %0d pages, last page %0d", pages_closed, last_page);
    while (!writer_done) @(negedge clk);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    finish_scenario("flash_full");
  endtask

  // LP-01, LP-02: a reset while the first erase of channel 0 waits to be taken, swept over the erase
  task automatic scenario_lp01();
    int offsets [10] = '{0, 1, 2, 3, 5, 8, 12, 16, 24, 31};
    $display("scenario lp01: reset of channel 0 around its first erase descriptor, swept over 10 offsets");
    foreach (offsets[i]) begin
      restart();
      hook_erase_channel = 0;
      hook_erase_delay   = offsets[i];
      record(40, 40);
      if (hook_fired == 0) fail($sformatf("offset %0d: the reset never hit", offsets[i]));
      check_layout(int'(last_page));
      replay(0, 0, int'(last_page));
    end
    finish_scenario("lp01");
  endtask

  // LP-03: the completion of the current attempt is taken after the notice, and the page is not programmed again
  task automatic scenario_lp03();
    $display("scenario lp03: completion of the current attempt after the reset notice");
    for (int delay = 0; delay < 4; delay++) begin
      restart();
      hold_done_in_reset = 1'b1;
      hook_done_channel  = 0;
      hook_done_op       = int'(OP_PROGRAM_PAIR);
      hook_done_flush    = 1'b0;
      hook_done_delay    = delay;
      record(40, 40);
      if (hook_fired == 0) fail("the reset never hit");
      if (!page_programs.exists(0) || page_programs[0] != 1)
        fail($sformatf("delay %0d: page 0 programmed %0d times", delay, page_programs.exists(0) ? page_programs[0] : 0));
      check_layout(int'(last_page));
      replay(0, 0, int'(last_page));
    end
    // With the completion lost, the pair is programmed again with attempt 2
    restart();
    hook_done_channel = 0;
    hook_done_op      = int'(OP_PROGRAM_PAIR);
    hook_done_flush   = 1'b1;
    hook_done_delay   = 0;
    record(40, 40);
    if (!page_programs.exists(0) || page_programs[0] != 2)
      fail($sformatf("lost completion: page 0 programmed %0d times", page_programs.exists(0) ? page_programs[0] : 0));
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    finish_scenario("lp03");
  endtask

  // LP-04: power fail while channel 1 erases, and its next program fails
  task automatic scenario_lp04();
    $display("scenario lp04: power fail with a failed program and an erase to abort on channel 1");
    for (int run = 0; run < 4; run++) begin
      restart();
      slow_flash     = 1;
      writer_gap_max = 2;
      program_fail_after_power[1] = 1'b1;
      begin
        bit started;
        start_recording(started);
      end
      fork writer(100000); join_none
      // Wait for an erase on channel 1 once some pages have programmed
      while (!(int'(pages_programmed) > 8 + 4 * run && (lun_op[1][0].active && lun_op[1][0].cmd.op == OP_ERASE_PAIR
                                               || lun_op[1][1].active && lun_op[1][1].cmd.op == OP_ERASE_PAIR
                                               || lun_op[1][2].active && lun_op[1][2].cmd.op == OP_ERASE_PAIR
                                               || lun_op[1][3].active && lun_op[1][3].cmd.op == OP_ERASE_PAIR)))
        @(negedge clk);
      power_fail <= 1'b1;
      repeat (4) @(negedge clk);
      while (!(mode == MODE_IDLE && !busy)) @(negedge clk);
      while (!writer_done) @(negedge clk);
      $display("  run %0d: %0d closed, last page %0d, %0d erases aborted, %0d RESET LUN", run, pages_closed, last_page,
               aborted_erases, reset_luns);
      if (!closing_index_written && last_page != '1) fail("closing index not written");
      if (onfi_wp_n) fail("WP# not asserted");
      for (int g = 0; g <= int'(last_page) && last_page != '1; g++)
        if (!page_has_copy(g)) fail($sformatf("page %0d of the run has no clean copy", g));
      if (last_page != '1) check_index(int'(last_page));
      power_fail <= 1'b0;
      slow_flash = 0;
      repeat (10) @(negedge clk);
      if (last_page != '1) replay(0, 0, int'(last_page));
    end
    finish_scenario("lp04");
  endtask

  // LP-05, LP-06: a reset while a completion waits in the completion queue, swept over the wait
  task automatic scenario_lp05();
    $display("scenario lp05: stale program and erase completions after a reset, swept");
    for (int delay = 0; delay < 8; delay++) begin
      restart();
      hook_done_channel = 0;
      hook_done_op      = int'(OP_PROGRAM_PAIR);
      hook_done_flush   = 1'b0;
      hook_done_delay   = delay;
      record(40, 40);
      check_layout(int'(last_page));
      replay(0, 0, int'(last_page));
    end
    for (int delay = 0; delay < 8; delay++) begin
      restart();
      erase_fail_next[0] = 1'b1;
      hook_done_channel  = 0;
      hook_done_op       = int'(OP_ERASE_PAIR);
      hook_done_flush    = 1'b0;
      hook_done_delay    = delay;
      hold_done_in_reset = delay[0];
      record(40, 40);
      check_layout(int'(last_page));
      replay(0, 0, int'(last_page));
    end
    // The completion waits in its queue until the pair has been dispatched again, so it is stale; the
    // shorter waits release it while the second program is still running
    begin
      int stale_runs;
      int holds [8] = '{150, 200, 250, 300, 350, 400, 500, 3000};
      stale_runs = 0;
      foreach (holds[i]) begin
        restart();
        slow_flash            = (i % 2 == 1);
        hold_done_in_reset    = 1'b1;
        hold_done_after_reset = holds[i];
        hook_done_channel     = 0;
        hook_done_op          = int'(OP_PROGRAM_PAIR);
        hook_done_flush       = 1'b0;
        hook_done_delay       = 0;
        hook_done_page        = 64;
        fail_program_page     = 64;
        fail_program_attempt  = 2;
        record(100, 100);
        if (page_programs.exists(64) && page_programs[64] >= 2) stale_runs++;
        check_layout(int'(last_page));
        replay(0, 0, int'(last_page));
      end
      $display("  %0d of 8 runs dispatched page 64 again before its first completion arrived", stale_runs);
      if (stale_runs == 0) fail("no run reached a stale program completion");
    end
    finish_scenario("lp05");
  endtask

  // LP-07: a reset of channel 0 as the first read of page 0 completes
  task automatic scenario_lp07();
    $display("scenario lp07: reset as a read completes, swept");
    restart();
    record(64, 64);
    for (int delay = 0; delay < 6; delay++) begin
      hook_done_channel  = 0;
      hook_done_op       = int'(OP_READ);
      hook_done_flush    = delay[0];
      hold_done_in_reset = delay[1];
      hook_done_delay    = delay;
      replay(0, 0, int'(last_page));
    end
    finish_scenario("lp07");
  endtask

  // LP-10: an onfi_clk reset of channel 0 while two of its pairs are programming; both go to fresh pages
  task automatic scenario_lp10();
    int fired;
    $display("scenario lp10: reset of a channel with two pairs in flight");
    fired = 0;
    for (int run = 0; run < 4; run++) begin
      restart();
      hook_busy_channel  = 0;
      hook_busy_programs = 2;
      slow_flash         = 1'b1;
      writer_gap_max     = 2 + run;
      record(200, 200);
      if (hook_fired != 0) fired++;
      check_layout(int'(last_page));
      replay(0, 0, int'(last_page));
    end
    $display("  %0d of 4 runs reset channel 0 with two pairs in flight", fired);
    if (fired == 0) fail("channel 0 never had two pairs in flight");
    finish_scenario("lp10");
  endtask

  // LP-11: power fail with a backlog beyond the flush limit, so the run ends before a page whose first record
  // began in the run; the closing index must leave that record out
  task automatic scenario_lp11();
    int cut_runs;
    int tail_runs;
    int delays [4] = '{50, 120, 250, 400};
    logic [7:0] stalled [4] = '{8'b0111_1100, 8'b0011_1110, 8'b1111_1000, 8'b1001_1011};
    $display("scenario lp11: power fail with a backlog beyond the flush limit, swept over 4 times");
    cut_runs = 0;
    tail_runs = 0;
    foreach (delays[i]) begin
      restart();
      writer_gap_max = 1;
      slow_flash = 1;
      begin
        bit started;
        start_recording(started);
      end
      fork writer(100000); join_none
      repeat (delays[i]) @(negedge clk);

      // Hold five channels back before the first programs end, so that the ring fills with more pages waiting
      // than the flush limit; a ring of 64 pages spread over 32 LUNs has no such backlog otherwise
      stall_mask = stalled[i];
      repeat (1500) @(negedge clk);
      power_fail <= 1'b1;
      repeat (40) @(negedge clk);
      stall_mask = '0;
      while (!(mode == MODE_IDLE && !busy)) @(negedge clk);
      while (!writer_done) @(negedge clk);
      $display("  run %0d: %0d pages closed, first page not taken %0d, flush end %0d, last page %0d", i, pages_closed,
               power_fail_first_free, dut.engine.program_limit, last_page);
      if (last_page != '1) begin
        if (int'(last_page) + 1 < int'(pages_closed)) begin
          cut_runs++;
          if (written_header[int'(last_page) + 1].first_record != 16'd64) tail_runs++;
        end
        for (int g = 0; g <= int'(last_page); g++)
          if (!page_has_copy(g)) fail($sformatf("page %0d named by the closing index has no clean copy", g));
        check_index(int'(last_page));
      end
      power_fail <= 1'b0;
      slow_flash = 0;
      repeat (10) @(negedge clk);
      if (last_page != '1) replay(0, 0, int'(last_page));
    end
    $display("  %0d of 4 runs ended the run before the last closed page, %0d before a continued record", cut_runs,
             tail_runs);
    if (tail_runs == 0) fail("no run ended the run before a page that continues a record");
    finish_scenario("lp11");
  endtask

  // Preparation erases of one LUN: the index pair where it lies, then block pairs in increasing order until two
  // pass, skipping bad ones
  function automatic string expected_prepare(input int c, input int l, output int first_usable);
    string pairs;
    int    passed_pairs;
    pairs        = index_pair(c, l, 0) ? "0" : "";
    passed_pairs = 0;
    first_usable = -1;
    for (int p = 0; p < PAIRS && passed_pairs < 2; p++) begin
      if (index_pair(c, l, p) || pair_bad_before[c][l][p]) continue;
      pairs = (pairs == "") ? $sformatf("%0d", p) : $sformatf("%s %0d", pairs, p);
      if (!erase_fails[c][l][2 * p]) begin
        passed_pairs++;
        if (first_usable < 0) first_usable = p;
      end
    end
    return pairs;
  endfunction

  function automatic string taken_prepare(input int c, input int l);
    int    sorted [$];
    string pairs;
    sorted = prepare_erases[c][l];
    sorted.sort();
    pairs = "";
    foreach (sorted[i]) pairs = (i == 0) ? $sformatf("%0d", sorted[i]) : $sformatf("%s %0d", pairs, sorted[i]);
    return pairs;
  endfunction

  // Check the preparation that ended with record_start: the block pairs each LUN erased, all 32 LUNs at once,
  // and a start no later than the longest chain of erases on one LUN allows. Each erase takes 1,500 to 1,650
  // cycles here, and the next one of the chain can follow up to 700 cycles later, because a completion waits for
  // the channel's count hold and the spare search walks the block table.
  localparam int PREPARE_MARGIN = 1500;
  localparam int PREPARE_GAP    = 700;
  int expected_first_pair [8][4];

  task automatic check_preparation(input int chain);
    longint took;
    int     mismatches;
    took = record_start_cycle - prepare_write_cycle;
    $display("  record_start %0d cycles after the write, at most %0d LUNs erasing at once", took,
             prepare_erases_running_max);
    if (prepare_erases_running_max != 32)
      fail($sformatf("at most %0d of 32 LUNs erased at once during the preparation", prepare_erases_running_max));
    if (took < longint'(chain) * 1500 || took > longint'(chain) * (1650 + PREPARE_GAP) + PREPARE_MARGIN)
      fail($sformatf("record_start %0d cycles after the write, expected %0d erases in a row", took, chain));
    mismatches = 0;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++) begin
        string wanted;
        wanted = expected_prepare(c, l, expected_first_pair[c][l]);
        if (taken_prepare(c, l) != wanted) begin
          mismatches++;
          fail($sformatf("ch%0d lun%0d erased block pairs {%s} during the preparation, expected {%s}", c, l,
                         taken_prepare(c, l), wanted));
        end
      end
    if (mismatches == 0) $display("  every LUN erased the expected block pairs");
  endtask

  // Each LUN opens its reserve first
  task automatic check_first_programs();
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        if (first_program_pair[c][l] >= 0 && first_program_pair[c][l] != expected_first_pair[c][l])
          fail($sformatf("ch%0d lun%0d first programs block pair %0d, its reserve is block pair %0d", c, l,
                         first_program_pair[c][l], expected_first_pair[c][l]));
  endtask

  task automatic start_writer(input int pages);
    bit started;
    start_recording(started);
    fork writer(pages); join_none
  endtask

  task automatic stop_and_check(input string what);
    bit refused;
    write_mode(MODE_IDLE, refused);
    if (refused) fail("idle refused");
    wait_idle(400000, what);
    while (!writer_done) @(negedge clk);
    check_first_programs();
    check_layout(int'(last_page));
    check_index(int'(last_page));
    replay(0, 0, int'(last_page));
  endtask

  task automatic scenario_prepare();
    $display("scenario prepare: the record write erases two block pairs on every LUN and both index pairs first");
    restart();
    slow_flash = 1;
    start_writer(64);
    check_preparation(3);
    while (writer_next < 64) @(negedge clk);
    stop_and_check("record stop");
    if (index_programs != 2) fail($sformatf("%0d closing index pages programmed, expected 2", index_programs));

    // A second recording erases its block pairs again
    start_writer(40);
    check_preparation(3);
    while (writer_next < 40) @(negedge clk);
    stop_and_check("second record stop");
    slow_flash = 0;
    finish_scenario("prepare");
  endtask

  // A failed erase during the preparation retires its block pair and erases the next one before logging starts
  task automatic scenario_prepare_erase_fail();
    $display("scenario prepare_erase_fail: failed erases on an index LUN, on another LUN and of an index pair");

    // Reserve of LUN 0 of channel 0 and the first block pair of channel 5 LUN 2, then a power fail
    restart();
    slow_flash = 1;
    writer_gap_max = 2;
    erase_fails[0][0][2] = 1'b1;
    erase_fails[5][2][0] = 1'b1;
    start_writer(100000);
    check_preparation(4);
    while (int'(pages_closed) < 12) @(negedge clk);
    power_fail <= 1'b1;
    wait_idle(400000, "flush after a failed preparation erase");
    while (!writer_done) @(negedge clk);
    begin
      int run_pages;
      run_pages = (int'(pages_closed) < int'(dut.engine.program_limit)) ? int'(pages_closed)
                                                                          : int'(dut.engine.program_limit);
      $display("  power fail: %0d pages closed, flush end %0d, last page %0d", pages_closed,
               dut.engine.program_limit, $signed(last_page));
      if (int'(last_page) + 1 != run_pages)
        fail($sformatf("the run holds %0d pages, expected %0d", int'(last_page) + 1, run_pages));
    end
    if (!closing_index_written) fail("closing index not written");
    check_first_programs();
    for (int g = 0; g <= int'(last_page) && last_page != '1; g++)
      if (!page_has_copy(g)) fail($sformatf("page %0d named by the closing index has no clean copy", g));
    if (last_page != '1) check_index(int'(last_page));
    power_fail <= 1'b0;
    repeat (10) @(negedge clk);
    slow_flash = 0;
    if (last_page != '1) replay(0, 0, int'(last_page));

    // The index pair of channel 1 and the spare of channel 3 LUN 1; channel 1 then writes no closing index
    restart();
    slow_flash = 1;
    erase_fails[1][0][0] = 1'b1;
    erase_fails[3][1][2] = 1'b1;
    start_writer(48);
    check_preparation(3);
    while (writer_next < 48) @(negedge clk);
    stop_and_check("record stop");
    if (!closing_index_written) fail("closing index of channel 0 not written");
    if (index_programs != 1) fail($sformatf("%0d closing index pages programmed, expected 1", index_programs));
    slow_flash = 0;
    finish_scenario("prepare_erase_fail");
  endtask

  // Answer record_stop as the writer would until told to stop, and offer page 0 meanwhile if asked to
  bit probe_stop;
  int probe_closes;

  task automatic close_probe(input bit offer_page);
    probe_closes      = 0;
    written_header[0] = make_header(0);
    slot_tag[0]       = 0;
    page_close_header <= written_header[0];
    page_close_slot   <= '0;
    page_close_valid  <= offer_page;
    while (!probe_stop) begin
      @(posedge clk);
      if (page_close_valid && page_close_ready) probe_closes++;
      record_stopped <= record_stop;
      @(negedge clk);
      if (probe_closes != 0) page_close_valid <= 1'b0;
    end
    page_close_valid <= 1'b0;
    record_stopped   <= 1'b0;
  endtask

  // Power fail or a write of idle during the preparation, swept over its erases; in the last two runs a writer
  // offers page 0 from the record write on, which must not be taken
  task automatic scenario_prepare_stop();
    int offsets [8] = '{1, 6, 30, 200, 1000, 1700, 2600, 3500};
    int running_runs;
    $display("scenario prepare_stop: power fail and idle during the preparation, swept over 8 instants each");
    running_runs = 0;
    for (int run = 0; run < 18; run++) begin
      bit     by_power_fail;
      bit     refused;
      int     running;
      int     enables;
      longint stopped_at;
      by_power_fail = (run < 8) || (run == 16);
      restart();
      slow_flash = 1;
      enables    = record_enables;
      write_mode(MODE_RECORD, refused);
      if (refused) fail("record refused");
      probe_stop = 1'b0;
      fork close_probe(run >= 16); join_none
      repeat ((run >= 16) ? 1000 : offsets[run % 8]) @(negedge clk);

      running = 0;
      for (int c = 0; c < 8; c++)
        for (int l = 0; l < 4; l++)
          if (lun_op[c][l].active && lun_op[c][l].cmd.op == OP_ERASE_PAIR) running++;
      if (running != 0) running_runs++;
      stopped_at = cycle;
      if (by_power_fail) begin
        power_fail <= 1'b1;
      end else begin
        write_mode(MODE_IDLE, refused);
        if (refused) fail("idle refused during the preparation");
      end

      // Erases already taken end, then idle
      repeat (4) @(negedge clk);
      wait_idle(4000, by_power_fail ? "power fail during the preparation" : "idle during the preparation");
      $display("  %s %0d cycles after the write with %0d erases running%s: idle %0d cycles later",
               by_power_fail ? "power fail" : "idle", (run >= 16) ? 1000 : offsets[run % 8], running,
               (run >= 16) ? ", page 0 offered" : "", cycle - stopped_at);
      for (int c = 0; c < 8; c++)
        for (int l = 0; l < 4; l++)
          if (lun_op[c][l].active)
            fail($sformatf("MODE reads idle while ch%0d lun%0d runs operation %0d", c, l, lun_op[c][l].cmd.op));
      if (reset_luns != 0) fail($sformatf("%0d RESET LUN sent during the preparation", reset_luns));
      if (onfi_wp_n) fail("WP# not asserted");
      if (last_page != '1) fail($sformatf("LAST_PAGE reads %0d", last_page));
      if (pages_closed != 0) fail($sformatf("PAGES_CLOSED reads %0d", pages_closed));
      if (closing_index_written || index_programs != 0) fail("closing index written for a recording without pages");
      if (record_starts != writer_start_mark || record_enables != enables)
        fail("record_start or record_enable after the preparation was stopped");
      if (by_power_fail && !power_fail_seen) fail("power fail not seen");
      if (probe_closes != 0) fail("page 0 was closed by a recording whose preparation was stopped");
      probe_stop = 1'b1;
      repeat (3) @(negedge clk);
      power_fail <= 1'b0;
      slow_flash = 0;
      repeat (10) @(negedge clk);

      // The next recording starts normally
      if (run % 4 == 3 || run == 17) begin
        record(40, 40);
        check_layout(int'(last_page));
        replay(0, 0, int'(last_page));
      end
    end
    $display("  %0d of 18 runs stopped the preparation with erases running", running_runs);
    if (running_runs == 0) fail("no run stopped the preparation while erases ran");
    finish_scenario("prepare_stop");
  endtask

  // The next pair of a LUN that no channel has taken is closed, both pages
  function automatic bit pair_waiting(input int c, input int l);
    int g;
    g = 16 * l + c;
    while (page_taken.exists(g)) g += 64;
    return g + 8 < int'(pages_closed);
  endfunction

  function automatic bit erase_ahead_running(input int c, input int l);
    return lun_op[c][l].active && lun_op[c][l].cmd.op == OP_ERASE_PAIR && lun_op[c][l].ahead;
  endfunction

  // Arm a program failure on every LUN whose erase ahead runs, only those with a pair waiting when any has one;
  // the first failure disarms the others
  function automatic int arm_erasing_luns();
    int armed;
    bit waiting;
    armed   = 0;
    waiting = 1'b0;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        if (erase_ahead_running(c, l) && pair_waiting(c, l)) waiting = 1'b1;
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        if (erase_ahead_running(c, l) && (pair_waiting(c, l) || !waiting)) begin
          program_fail_after_power_lun[c][l] = 1'b1;
          armed++;
        end
    return armed;
  endfunction

  function automatic bit erase_ahead_with_pair_waiting();
    for (int c = 0; c < 8; c++)
      for (int l = 0; l < 4; l++)
        if (erase_ahead_running(c, l) && pair_waiting(c, l)) return 1'b1;
    return 1'b0;
  endfunction

  // After power fail: every closed page up to the flush end is programmed, the flush end stays where the scan put
  // it and lies at least FLUSH_PAGES past the first page no channel had taken, and the closing index names the run
  task automatic flush_and_check(input int run, input int armed);
    int limit_after_scan;
    int run_pages;
    int bound;
    repeat (300) @(negedge clk);
    limit_after_scan = int'(dut.engine.program_limit);
    wait_idle(400000, "flush");
    while (!writer_done) @(negedge clk);

    run_pages = (int'(pages_closed) < int'(dut.engine.program_limit)) ? int'(pages_closed)
                                                                        : int'(dut.engine.program_limit);
    bound = (int'(pages_closed) < power_fail_first_free + FLUSH) ? int'(pages_closed)
                                                                  : power_fail_first_free + FLUSH;
    $display("  run %0d: %0d LUNs armed, %0d closed, first page not taken %0d, flush end %0d, last page %0d, %0d erases aborted, %0d withdrawn, failed page %0d on ch%0d lun%0d%s",
             run, armed, pages_closed, power_fail_first_free, dut.engine.program_limit, $signed(last_page),
             aborted_erases, withdrawn_erases, failed_after_power_page, failed_after_power_channel,
             failed_after_power_lun,
             (failed_after_power_channel >= 0 && erase_aborted_lun[failed_after_power_channel][failed_after_power_lun])
               ? ", its erase ahead aborted" : "");
    if (!power_fail_seen) fail("power fail not seen");
    if (onfi_wp_n) fail("WP# not asserted");
    if (int'(dut.engine.program_limit) != limit_after_scan)
      fail($sformatf("run %0d: flush end lowered from %0d to %0d", run, limit_after_scan, dut.engine.program_limit));
    if (int'(last_page) + 1 < bound)
      fail($sformatf("run %0d: the run holds %0d pages, below %0d closed pages or the flush limit after page %0d",
                     run, int'(last_page) + 1, pages_closed, power_fail_first_free));
    if (int'(last_page) + 1 != run_pages)
      fail($sformatf("run %0d: the run holds %0d pages, expected %0d", run, int'(last_page) + 1, run_pages));
    if (int'(pages_programmed) != int'(last_page) + 1)
      fail($sformatf("run %0d: PAGES_PROGRAMMED %0d, LAST_PAGE %0d", run, pages_programmed, $signed(last_page)));
    if (last_page != '1) begin
      if (!closing_index_written) fail($sformatf("run %0d: closing index not written", run));
      for (int g = 0; g <= int'(last_page); g++)
        if (!page_has_copy(g)) fail($sformatf("page %0d named by the closing index has no clean copy", g));
      check_index(int'(last_page));
    end
  endtask

  // Erases of 8,000 cycles, so that the four erases ahead of a channel take about 32,000 cycles one after another.
  // A LUN cannot run far ahead of them here: the ring holds one pair per LUN and slots are released in page order,
  // so a LUN that waits holds up all the others.
  task automatic scenario_slow_erase();
    int hits;
    $display("scenario slow_erase: slow erases, a recording, then power fail with one failed program, 4 runs");
    restart();
    slow_erase     = 1;
    writer_gap_max = 2;
    record(700, 700);
    $display("  %0d programs found a LUN without another erased block pair", reserve_misses);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));

    // Power fail while erases ahead run, and fail the next program of one of their LUNs
    hits = 0;
    for (int run = 0; run < 4; run++) begin
      bit started;
      int armed;
      restart();
      slow_erase     = 1;
      writer_gap_max = 2;
      start_recording(started);
      fork writer(100000); join_none
      repeat (2000 + 7000 * run) @(negedge clk);
      armed = arm_erasing_luns();
      if (armed == 0) program_fail_after_power[run % 8] = 1'b1;
      power_fail <= 1'b1;
      flush_and_check(run, armed);
      if (failed_after_power_channel >= 0 && erase_aborted_lun[failed_after_power_channel][failed_after_power_lun])
        hits++;
      power_fail <= 1'b0;
      repeat (10) @(negedge clk);
      slow_erase = 0;
      if (last_page != '1) replay(0, 0, int'(last_page));
    end
    $display("  %0d of 4 runs failed a program on a LUN whose erase ahead was aborted", hits);
    finish_scenario("slow_erase");
  endtask

  // Power fail with one failed program: early after record_start, and later while erases ahead run
  task automatic scenario_pfail_retry();
    int early_delays [8] = '{20, 60, 120, 200, 300, 450, 650, 900};
    int late_erases [8] = '{1, 3, 5, 8, 11, 14, 34, 38};
    int failed_runs;
    int aborted_hits;
    $display("scenario pfail_retry: power fail with one failed program, 8 early and 8 late instants");
    failed_runs  = 0;
    aborted_hits = 0;
    for (int run = 0; run < 16; run++) begin
      bit  started;
      int  armed;
      restart();
      slow_flash     = 1;
      writer_gap_max = 2;
      start_recording(started);
      fork writer(100000); join_none

      // Fail the next program of a LUN whose erase ahead runs, or else the next one of channel run mod 8
      if (run < 8) begin
        repeat (early_delays[run]) @(negedge clk);
      end else begin
        longint waited;
        while (ahead_erases_taken < late_erases[run - 8] && !(mode == MODE_IDLE && !busy)) @(negedge clk);
        repeat ($urandom_range(0, 400)) @(negedge clk);

        // Prefer an instant at which a LUN with an erase ahead running has a closed pair waiting
        waited = 0;
        while (!erase_ahead_with_pair_waiting() && waited < 20000 && mode == MODE_RECORD) begin
          @(negedge clk);
          waited++;
        end
        if (mode != MODE_RECORD) fail($sformatf("run %0d: the recording ended before erase ahead %0d", run, late_erases[run - 8]));
      end
      armed = arm_erasing_luns();
      if (armed == 0) program_fail_after_power[run % 8] = 1'b1;
      power_fail <= 1'b1;
      flush_and_check(run, armed);
      if (failed_after_power_channel >= 0) begin
        failed_runs++;
        if (erase_aborted_lun[failed_after_power_channel][failed_after_power_lun]) aborted_hits++;
      end
      power_fail <= 1'b0;
      slow_flash = 0;
      repeat (10) @(negedge clk);
      if (last_page != '1) replay(0, 0, int'(last_page));
    end
    $display("  %0d of 16 runs failed a program after power fail, %0d of them on a LUN whose erase ahead was aborted",
             failed_runs, aborted_hits);
    if (failed_runs == 0) fail("no run failed a program after power fail");
    if (aborted_hits == 0) fail("no run failed a program on a LUN whose erase ahead was aborted");
    finish_scenario("pfail_retry");
  endtask

  // BUSY before the SDRAMs are initialized: set after the table clear, every start refused, then a recording
  task automatic scenario_sdram_init();
    bit refused;
    logic [1:0] starts [3] = '{MODE_RECORD, MODE_REPLAY, MODE_OFFLOAD};
    $display("scenario sdram_init: BUSY and refusals until the SDRAMs are initialized");
    restart();
    rst <= 1'b1;
    sdram_ready <= 1'b0;
    repeat (5) @(negedge clk);
    rst <= 1'b0;
    repeat (8 * 4 * BLOCKS / 2 + 2000) @(negedge clk);
    if (!dut.engine_ready) fail("bad-block table not cleared");
    if (!busy) fail("BUSY clear before the SDRAMs are initialized");
    if (mode != MODE_IDLE) fail("MODE does not read idle after reset");
    foreach (starts[i]) begin
      write_mode(starts[i], refused);
      if (!refused) fail($sformatf("MODE write %0d accepted before the SDRAMs are initialized", i));
      repeat (3) @(negedge clk);
      if (mode != MODE_IDLE || record_enable) fail("mode left idle before the SDRAMs are initialized");
    end
    sdram_ready <= 1'b1;
    repeat (3) @(negedge clk);
    if (busy) fail("BUSY still set after the SDRAMs are initialized");
    record(40, 40);
    check_layout(int'(last_page));
    replay(0, 0, int'(last_page));
    finish_scenario("sdram_init");
  endtask

  // The read window, consumed + RING_PAGES, must not wrap when the ring has more slots than the flash has pages
  task automatic scenario_small_flash();
    $display("scenario small_flash: read window of a ring larger than the flash");
    restart();
    repeat (2 * SMALL_RING) @(negedge clk);
    if (small_busy || small_mode != MODE_IDLE) fail("small flash manager not idle");
    if (longint'(small_flash.engine.read_window) != longint'(small_flash.engine.consumed) + SMALL_RING)
      fail($sformatf("read window %0d with %0d pages consumed, expected %0d pages ahead",
                     small_flash.engine.read_window, small_flash.engine.consumed, SMALL_RING));
    finish_scenario("small_flash");
  endtask

  initial begin
    string only;
    int seed;
    errors = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    reset_storm = 0;
    reset_interval = 300;
    hook_erase_channel = -1;
    hook_done_channel = -1;
    hook_busy_channel = -1;
    hook_busy_programs = 2;
    hook_countdown = 0;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if (!$value$plusargs("scenario=%s", only)) only = "all";

    if (only == "all" || only == "basic")         scenario_basic();
    if (only == "all" || only == "odd")           scenario_odd();
    if (only == "all" || only == "refusals")      scenario_refusals();
    if (only == "all" || only == "start_time")    scenario_start_time();
    if (only == "all" || only == "program_fail")  scenario_program_fail();
    if (only == "all" || only == "bad_blocks")    scenario_bad_blocks();
    if (only == "all" || only == "resets")        scenario_resets();
    if (only == "all" || only == "mixed")         scenario_mixed();
    if (only == "all" || only == "backpressure")  scenario_backpressure();
    if (only == "all" || only == "power_fail")    scenario_power_fail();
    if (only == "all" || only == "flash_full")    scenario_flash_full();
    if (only == "all" || only == "lp01")          scenario_lp01();
    if (only == "all" || only == "lp03")          scenario_lp03();
    if (only == "all" || only == "lp04")          scenario_lp04();
    if (only == "all" || only == "lp05")          scenario_lp05();
    if (only == "all" || only == "lp07")          scenario_lp07();
    if (only == "all" || only == "lp10")          scenario_lp10();
    if (only == "all" || only == "lp11")          scenario_lp11();
    if (only == "all" || only == "prepare")       scenario_prepare();
    if (only == "all" || only == "prepare_erase_fail") scenario_prepare_erase_fail();
    if (only == "all" || only == "prepare_stop")  scenario_prepare_stop();
    if (only == "all" || only == "pfail_retry")   scenario_pfail_retry();
    if (only == "all" || only == "slow_erase")   scenario_slow_erase();
    if (only == "all" || only == "sdram_init")    scenario_sdram_init();
    if (only == "all" || only == "small_flash")   scenario_small_flash();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish;
  end

  initial begin
    #200ms;
    $display("time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
