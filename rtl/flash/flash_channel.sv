// Flash channel

module flash_channel
  import recorder_pkg::*;
  import flash_pkg::*;
#(
  parameter int         CHANNEL             = 0,
  parameter int         PAGE_SECTORS        = SECTORS_PER_PAGE,
  parameter int         POLL_INTERVAL       = 100,
  parameter int         PROGRAM_START_BYTES = CODEWORD_BYTES,
  parameter logic [7:0] PLANE1_PROGRAM      = ONFI_PROGRAM
) (
  input  logic             sys_clk,
  input  logic             sys_rst,
  input  logic             ecc_clk,
  input  logic             ecc_rst,
  input  logic             onfi_clk,
  input  logic             onfi_strobe_clk,
  input  logic             onfi_capture_clk,
  input  logic             onfi_rst,

  // Manager
  input  logic             command_valid,
  output logic             command_ready,
  input  channel_command_t command,
  output logic             done_valid,
  input  logic             done_ready,
  output channel_done_t    done,
  output logic             channel_reset,

  // Ring port
  output logic             ring_request_valid,
  input  logic             ring_request_ready,
  output logic             ring_request_write,
  output logic [17:0]      ring_request_burst,
  output logic             ring_write_valid,
  input  logic             ring_write_ready,
  output logic [31:0]      ring_write_data,
  input  logic             ring_write_done,
  input  logic             ring_read_valid,
  output logic             ring_read_ready,
  input  logic [31:0]      ring_read_data,
  input  logic             ring_read_last,

  // Decoder pool
  output logic             decode_in_valid,
  input  logic             decode_in_ready,
  output logic [7:0]       decode_in_data,
  input  logic             decode_out_valid,
  output logic             decode_out_ready,
  input  logic [7:0]       decode_out_data,
  input  logic             decode_out_last,
  input  logic             decode_out_uncorrectable,
  input  logic [5:0]       decode_out_error_count,

  // Pins
  inout  tri   [7:0]       onfi_dq,
  output logic             onfi_cle,
  output logic             onfi_ale,
  output logic             onfi_we_n,
  output logic             onfi_re_n,
  output logic             onfi_ce_n,
  input  logic             onfi_rb_n,

  // Counters
  output logic [31:0]      programs,
  output logic [31:0]      fails,
  output logic [31:0]      erases,
  output logic [31:0]      reads,
  output logic [31:0]      uncorrectable_sectors,
  output logic [31:0]      corrected_bits
);

  // Side resets
  // The encoder and the controller abandon their work when any of the three domains resets, so that nothing
  // sent before a reset runs after it. The decoder side stays on ecc_rst alone, because it serves the pool.
  logic ecc_side_rst;
  logic onfi_side_rst;

  reset_sync ecc_side_reset_sync (
    .clk(ecc_clk), .async_rst(ecc_rst || onfi_rst || sys_rst), .rst(ecc_side_rst)
  );

  reset_sync onfi_side_reset_sync (
    .clk(onfi_clk), .async_rst(onfi_rst || ecc_rst || sys_rst), .rst(onfi_side_rst)
  );

  // Descriptor FIFO, sys_clk to onfi_clk, with the op and LUN of each descriptor
  logic              descriptor_write_valid;
  logic              descriptor_write_ready;
  descriptor_t       descriptor_write_data;
  descriptor_token_t descriptor_write_token;
  logic [3:0]        descriptor_write_free;
  logic              descriptor_write_in_reset;
  logic              descriptor_read_valid;
  logic              descriptor_read_ready;
  descriptor_token_t descriptor_read_data;

  assign descriptor_write_token = '{op: descriptor_write_data.op, lun: descriptor_write_data.row.lun};

  async_fifo #(.WIDTH($bits(descriptor_token_t)), .DEPTH(8)) descriptor_fifo (
    .write_clk(sys_clk), .write_rst(sys_rst),
    .write_valid(descriptor_write_valid), .write_ready(descriptor_write_ready),
    .write_data(descriptor_write_token), .write_free(descriptor_write_free), .write_in_reset(descriptor_write_in_reset),
    .read_clk(onfi_clk), .read_rst(onfi_side_rst),
    .read_valid(descriptor_read_valid), .read_ready(descriptor_read_ready),
    .read_data(descriptor_read_data), .read_count(), .read_in_reset()
  );

  // Descriptor table, written on sys_clk with each descriptor and read by the controller on onfi_clk
  // An entry is read only after its token has passed the FIFO, and it is not written again while its job runs. The
  // table is given the depth of a block RAM, so that its eight entries take two block RAMs instead of LUT RAM.
  logic [2:0]  descriptor_index;
  descriptor_t descriptor_entry;

  ram_sdp_dc #(.WIDTH($bits(descriptor_t)), .DEPTH(512)) descriptor_table (
    .write_clk(sys_clk), .write_enable(descriptor_write_valid),
    .write_address({6'd0, descriptor_write_data.op == OP_RESET_LUN, descriptor_write_data.row.lun}),
    .write_data(descriptor_write_data),
    .read_clk(onfi_clk), .read_enable(1'b1), .read_address({6'd0, descriptor_index}), .read_data(descriptor_entry)
  );

  // Report FIFO, onfi_clk to sys_clk
  // Its write side takes onfi_rst alone, so that reports written before an ecc_clk reset are kept.
  logic       report_write_valid;
  report_t    report_write_data;
  logic [3:0] report_write_free;
  logic       report_read_valid;
  logic       report_read_ready;
  report_t    report_read_data;
  logic       report_read_in_reset;

  async_fifo #(.WIDTH($bits(report_t)), .DEPTH(8)) report_fifo (
    .write_clk(onfi_clk), .write_rst(onfi_rst),
    .write_valid(report_write_valid), .write_ready(),
    .write_data(report_write_data), .write_free(report_write_free), .write_in_reset(),
    .read_clk(sys_clk), .read_rst(sys_rst),
    .read_valid(report_read_valid), .read_ready(report_read_ready),
    .read_data(report_read_data), .read_count(), .read_in_reset(report_read_in_reset)
  );

  // Page data FIFO, sys_clk to ecc_clk
  logic        page_write_valid;
  logic [31:0] page_write_data;
  logic [9:0]  page_write_free;
  logic        page_write_in_reset;
  logic        page_read_valid;
  logic        page_read_ready;
  logic [31:0] page_read_data;

  async_fifo #(.WIDTH(32), .DEPTH(512)) page_fifo (
    .write_clk(sys_clk), .write_rst(sys_rst),
    .write_valid(page_write_valid), .write_ready(),
    .write_data(page_write_data), .write_free(page_write_free), .write_in_reset(page_write_in_reset),
    .read_clk(ecc_clk), .read_rst(ecc_side_rst),
    .read_valid(page_read_valid), .read_ready(page_read_ready),
    .read_data(page_read_data), .read_count(), .read_in_reset()
  );

  // Program page buffer, ecc_clk to onfi_clk
  logic        program_write_valid;
  logic        program_write_ready;
  logic [7:0]  program_write_data;
  logic        program_read_valid;
  logic        program_read_ready;
  logic [7:0]  program_read_data;
  logic [11:0] program_read_count;
  logic        program_read_in_reset;

  async_fifo #(.WIDTH(8), .DEPTH(2048)) program_buffer (
    .write_clk(ecc_clk), .write_rst(ecc_side_rst),
    .write_valid(program_write_valid), .write_ready(program_write_ready),
    .write_data(program_write_data), .write_free(), .write_in_reset(),
    .read_clk(onfi_clk), .read_rst(onfi_side_rst),
    .read_valid(program_read_valid), .read_ready(program_read_ready),
    .read_data(program_read_data), .read_count(program_read_count), .read_in_reset(program_read_in_reset)
  );

  // Register slices after the block RAM buffers, because a block RAM output leaves little of a cycle
  logic       program_slice_valid;
  logic       program_slice_ready;
  logic [7:0] program_slice_data;

  sync_fifo #(.WIDTH(8), .DEPTH(2)) program_slice (
    .clk(onfi_clk), .rst(program_read_in_reset),
    .write_valid(program_read_valid), .write_ready(program_read_ready), .write_data(program_read_data),
    .read_valid(program_slice_valid), .read_ready(program_slice_ready), .read_data(program_slice_data), .count()
  );

  // Read page buffer, onfi_clk to ecc_clk, with bit 8 marking the page information in front of a page
  logic        buffer_write_valid;
  logic [8:0]  buffer_write_data;
  logic [11:0] buffer_write_free;
  logic        buffer_read_valid;
  logic        buffer_read_ready;
  logic [8:0]  buffer_read_data;
  logic [11:0] buffer_read_count;
  logic        buffer_read_in_reset;

  async_fifo #(.WIDTH(9), .DEPTH(2048)) read_buffer (
    .write_clk(onfi_clk), .write_rst(onfi_side_rst),
    .write_valid(buffer_write_valid), .write_ready(),
    .write_data(buffer_write_data), .write_free(buffer_write_free), .write_in_reset(),
    .read_clk(ecc_clk), .read_rst(ecc_rst),
    .read_valid(buffer_read_valid), .read_ready(buffer_read_ready),
    .read_data(buffer_read_data), .read_count(buffer_read_count), .read_in_reset(buffer_read_in_reset)
  );

  logic       buffer_slice_valid;
  logic       buffer_slice_ready;
  logic [8:0] buffer_slice_data;
  logic [1:0] buffer_slice_count;

  sync_fifo #(.WIDTH(9), .DEPTH(2)) buffer_slice (
    .clk(ecc_clk), .rst(buffer_read_in_reset),
    .write_valid(buffer_read_valid), .write_ready(buffer_read_ready), .write_data(buffer_read_data),
    .read_valid(buffer_slice_valid), .read_ready(buffer_slice_ready), .read_data(buffer_slice_data),
    .count(buffer_slice_count)
  );

  // Corrected data FIFO, ecc_clk to sys_clk, with the page information in front of a page and the state of each
  // sector after its words, told apart by bits 33:32
  logic        data_write_valid;
  logic [33:0] data_write_data;
  logic [9:0]  data_write_free;
  logic        data_write_in_reset;
  logic        data_read_valid;
  logic        data_read_ready;
  logic [33:0] data_read_data;
  logic [9:0]  data_read_count;
  logic        data_read_in_reset;

  async_fifo #(.WIDTH(34), .DEPTH(512)) data_fifo (
    .write_clk(ecc_clk), .write_rst(ecc_rst),
    .write_valid(data_write_valid), .write_ready(),
    .write_data(data_write_data), .write_free(data_write_free), .write_in_reset(data_write_in_reset),
    .read_clk(sys_clk), .read_rst(sys_rst),
    .read_valid(data_read_valid), .read_ready(data_read_ready),
    .read_data(data_read_data), .read_count(data_read_count), .read_in_reset(data_read_in_reset)
  );

  // Channel mover on sys_clk
  channel_mover #(.PAGE_SECTORS(PAGE_SECTORS)) mover (
    .sys_clk, .sys_rst,
    .command_valid, .command_ready, .command, .done_valid, .done_ready, .done, .channel_reset,
    .ring_request_valid, .ring_request_ready, .ring_request_write, .ring_request_burst,
    .ring_write_valid, .ring_write_ready, .ring_write_data, .ring_write_done,
    .ring_read_valid, .ring_read_ready, .ring_read_data, .ring_read_last,
    .descriptor_valid(descriptor_write_valid), .descriptor_ready(descriptor_write_ready),
    .descriptor(descriptor_write_data), .descriptor_free(descriptor_write_free),
    .descriptor_in_reset(descriptor_write_in_reset),
    .report_valid(report_read_valid), .report_ready(report_read_ready), .report(report_read_data),
    .report_in_reset(report_read_in_reset),
    .page_valid(page_write_valid), .page_data(page_write_data),
    .page_free(page_write_free), .page_in_reset(page_write_in_reset),
    .data_valid(data_read_valid), .data_ready(data_read_ready), .data(data_read_data),
    .data_count(data_read_count), .data_in_reset(data_read_in_reset),
    .programs, .fails, .erases, .reads, .uncorrectable_sectors, .corrected_bits
  );

  // Encoder on ecc_clk
  encode_path encoder (
    .clk(ecc_clk), .rst(ecc_side_rst),
    .page_valid(page_read_valid), .page_ready(page_read_ready), .page_data(page_read_data),
    .program_valid(program_write_valid), .program_ready(program_write_ready), .program_data(program_write_data)
  );

  // Decoder side on ecc_clk
  decode_path decoder_side (
    .clk(ecc_clk), .rst(ecc_rst),
    .buffer_valid(buffer_slice_valid), .buffer_ready(buffer_slice_ready), .buffer_data(buffer_slice_data),
    .buffer_count(buffer_read_count + 12'(buffer_slice_count)), .buffer_in_reset(buffer_read_in_reset),
    .decode_in_valid, .decode_in_ready, .decode_in_data,
    .decode_out_valid, .decode_out_ready, .decode_out_data, .decode_out_last, .decode_out_uncorrectable,
    .decode_out_error_count,
    .data_valid(data_write_valid), .data_word(data_write_data), .data_free(data_write_free),
    .data_in_reset(data_write_in_reset)
  );

  // ONFI controller on onfi_clk
  onfi_controller #(
    .PAGE_SECTORS(PAGE_SECTORS),
    .POLL_INTERVAL(POLL_INTERVAL),
    .PROGRAM_START_BYTES(PROGRAM_START_BYTES),
    .PLANE1_PROGRAM(PLANE1_PROGRAM)
  ) controller (
    .onfi_clk, .onfi_strobe_clk, .onfi_capture_clk, .rst(onfi_side_rst),
    .descriptor_valid(descriptor_read_valid), .descriptor_ready(descriptor_read_ready),
    .descriptor(descriptor_read_data), .descriptor_index, .descriptor_entry,
    .report_valid(report_write_valid), .report(report_write_data),
    .report_free(report_write_free),
    .program_valid(program_slice_valid), .program_ready(program_slice_ready), .program_data(program_slice_data),
    .program_count(program_read_count),
    .read_valid(buffer_write_valid), .read_data(buffer_write_data),
    .read_free(buffer_write_free),
    .onfi_dq, .onfi_cle, .onfi_ale, .onfi_we_n, .onfi_re_n, .onfi_ce_n, .onfi_rb_n
  );

endmodule
