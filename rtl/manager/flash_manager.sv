// Flash manager

module flash_manager
  import recorder_pkg::*;
#(
  parameter int BLOCKS_PER_LUN  = 2048,
  parameter int PAGES_PER_BLOCK = 256,
  parameter int RING_PAGES      = 4096,
  parameter int HOLDOFF_PAGES   = 3072,
  parameter int FLUSH_PAGES     = 256,
  parameter int FLUSH_DEADLINE  = 1675000,
  parameter int FLUSH_RETRY     = 285000,
  parameter int CUT_ENTRIES     = 32,
  parameter int STAMP_SAMPLES   = 512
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
  input  logic [11:0]         page_close_slot,
  output logic [31:0]         ring_tail_page,
  output logic                record_start,
  output logic                record_stop,
  input  logic                record_stopped,

  // Log reader and record walker
  output logic                replay_start,
  output logic [31:0]         replay_first_page,
  output logic [31:0]         replay_last_page,
  output logic [63:0]         replay_start_time,
  input  logic [31:0]         replay_lead,
  output logic                replay_go,
  output logic                replay_stop,
  input  logic                replay_done,
  input  logic [31:0]         reader_page,
  output logic                reader_page_present,
  output logic [15:0]         reader_page_uncorrectable,
  input  logic                reader_page_consumed,

  // Bridge offload
  input  logic [31:0]         offload_page,
  input  logic                offload_page_request,
  output logic                offload_page_present,
  output logic [11:0]         offload_page_slot,
  input  logic                offload_page_consumed,

  // Capture ports
  output logic                record_enable,

  // Registers
  input  logic                mode_write,
  input  logic [1:0]          mode_write_value,
  output logic                mode_write_refused,
  output logic [1:0]          mode,
  output logic                busy,
  input  logic [63:0]         replay_start_time_register,
  input  logic [31:0]         offload_start,
  input  logic [31:0]         offload_count,
  output logic                ring_full,
  output logic                replay_holding_off,
  output logic                power_fail_seen,
  output logic                closing_index_written,
  output logic                index_valid,
  output logic [31:0]         recording,
  output logic [31:0]         pages_closed,
  output logic [31:0]         pages_programmed,
  output logic [31:0]         pages_read,
  output logic [31:0]         ring_pages_used,
  output logic [31:0]         last_page,
  output logic                channel_count_valid,
  output channel_count_t      channel_count,
  output logic                error_program_failure,
  output logic                error_uncorrectable,
  output logic                error_channel_reset,

  // Power fail and write protect
  input  logic                power_fail,
  output logic                onfi_wp_n,

  // SDRAM status
  input  logic                sdram_ready
);

  // Page counts of the recording, as sized in the page engine
  localparam int COUNT_BITS = $clog2(CHANNELS * LUNS * BLOCKS_PER_LUN * PAGES_PER_BLOCK + RING_PAGES + 1);

  // Engine control
  logic        engine_ready;
  logic        engine_idle;
  logic        release_checked;
  logic        start_record;
  logic        start_read;
  logic        finish;
  logic        writing_ended;
  logic        flush;
  logic        flush_halt;
  logic        engine_prepared;
  logic        hold_reads;
  logic        index_start;
  logic [31:0] index_pages;
  logic        index_done;
  logic        index_written;
  logic        flash_full;
  logic        reads_clear;
  logic [31:0] pages_released;
  logic [31:0] program_limit;
  logic [31:0] reads_done;
  logic [31:0] slots_used;
  logic        engine_active;

  // Stamp index
  logic        stamp_clear;
  logic        stamp_ready;
  logic        search_start;
  logic [31:0] search_pages;
  logic        search_done;
  logic [31:0] search_page;

  mode_control #(
    .HOLDOFF_PAGES(HOLDOFF_PAGES),
    .FLUSH_DEADLINE(FLUSH_DEADLINE),
    .FLUSH_RETRY(FLUSH_RETRY),
    .COUNT_BITS(COUNT_BITS)
  ) control (
    .sys_clk, .sys_rst,
    .mode_write, .mode_write_value, .mode_write_refused, .mode, .busy,
    .replay_start_time_register, .offload_start, .offload_count,
    .power_fail, .power_fail_seen, .closing_index_written, .onfi_wp_n, .sdram_ready,
    .record_enable, .record_start, .record_stop, .record_stopped,
    .replay_start, .replay_first_page, .replay_last_page, .replay_start_time,
    .replay_go, .replay_stop, .replay_done, .replay_holding_off,
    .engine_ready, .engine_active, .engine_prepared, .engine_idle, .release_checked, .index_done, .index_written,
    .flash_full,
    .flush_retry(error_program_failure || error_channel_reset),
    .pages_closed, .pages_released, .pages_programmed, .program_limit, .reads_done,
    .start_record, .start_read, .finish, .writing_ended, .flush, .flush_halt, .hold_reads,
    .index_start, .index_pages, .reads_clear,
    .stamp_clear, .search_start, .search_pages, .search_done, .search_page,
    .recording, .last_page
  );

  page_engine #(
    .BLOCKS_PER_LUN(BLOCKS_PER_LUN),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK),
    .RING_PAGES(RING_PAGES),
    .FLUSH_PAGES(FLUSH_PAGES),
    .CUT_ENTRIES(CUT_ENTRIES)
  ) engine (
    .sys_clk, .sys_rst,
    .command_valid, .command_ready, .command,
    .done_valid, .done_ready, .done,
    .channel_reset,
    .page_close_valid, .page_close_ready, .page_close_header, .stamp_ready,
    .reader_page, .reader_page_present, .reader_page_uncorrectable, .reader_page_consumed,
    .offload_page, .offload_page_request, .offload_page_present, .offload_page_consumed,
    .engine_ready, .engine_active, .engine_prepared, .start_record, .start_read, .finish,
    .read_first(replay_first_page), .read_last(replay_last_page), .recording,
    .writing_ended, .flush, .flush_halt, .hold_reads, .index_start, .index_pages,
    .engine_idle, .release_checked, .index_done, .index_written, .flash_full,
    .pages_closed, .pages_released, .pages_programmed, .program_limit, .reads_done, .slots_used,
    .reads_clear, .channel_count_valid, .channel_count,
    .error_program_failure, .error_uncorrectable, .error_channel_reset
  );

  stamp_index #(.SAMPLES(STAMP_SAMPLES), .COUNT_BITS(COUNT_BITS)) stamps (
    .clk(sys_clk),
    .rst(sys_rst),
    .clear(stamp_clear),
    .close_valid(page_close_valid && page_close_ready),
    .close_ready(stamp_ready),
    .close_max_stamp(page_close_header.max_stamp),
    .search_start,
    .search_time(replay_start_time),
    .search_pages,
    .search_done,
    .search_page
  );

  // Status and counters
  assign ring_tail_page    = pages_released;
  assign ring_pages_used   = slots_used;
  // Slots in use never exceed the ring
  assign ring_full         = (mode == MODE_RECORD) && slots_used[$clog2(RING_PAGES)];
  assign pages_read        = reads_done;
  assign offload_page_slot = 12'(offload_page[$clog2(RING_PAGES)-1:0]);

  // The index blocks cannot be read back through the channel interface, so no index is found at power-up
  assign index_valid = 1'b0;

  // The lead is applied by the record walker
  logic unused;
  assign unused = ^{replay_lead, page_close_slot};

`ifndef SYNTHESIS
  // Pages must close in order, each into its own slot
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (!sys_rst && page_close_valid && page_close_ready) begin
      assert (page_close_header.page_number == pages_closed)
        else $error("page_close of page %0d while page %0d was expected", page_close_header.page_number, pages_closed);
      assert (32'(page_close_slot) == (pages_closed % 32'(RING_PAGES)))
        else $error("page_close of page %0d in slot %0d", pages_closed, page_close_slot);
    end
  end
`endif

endmodule
