// Flash channel self-check

`timescale 1ns / 1ps

module flash_selfcheck_tb;

  import recorder_pkg::*;

  parameter int PAGE_SECTORS = 2;
  parameter int FULL_RUN     = 0;

  localparam int PAGE_FLASH_BYTES = PAGE_SECTORS * CODEWORD_BYTES;

  import "DPI-C" function void flash_selfcheck_finish(input int passed_count, input int failed_count);
  import "DPI-C" function void bch_model_encode(input byte unsigned data[SECTOR_BYTES],
                                                output byte unsigned codeword[CODEWORD_BYTES]);

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string text);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, text);
    end
  endfunction

  // Clocks, sys_clk at 125 MHz, ecc_clk 90 MHz, onfi_clk 100 MHz with the strobe phase at 8.5 ns and the
  // capture phase at 5.0 ns
  logic sys_clk = 1'b0;
  logic ecc_clk = 1'b0;
  logic onfi_clk = 1'b0;
  logic onfi_strobe_clk = 1'b0;
  logic onfi_capture_clk = 1'b0;

  always #4.0 sys_clk = !sys_clk;
  always #5.5555 ecc_clk = !ecc_clk;
  initial begin
    forever begin
      onfi_clk = 1'b1;
      #3.5 onfi_strobe_clk = 1'b0;
      #1.5 onfi_clk = 1'b0; onfi_capture_clk = 1'b1;
      #3.5 onfi_strobe_clk = 1'b1;
      #1.5 onfi_capture_clk = 1'b0;
    end
  end

  // Resets, asserted at once and released after a clock edge
  logic sys_rst_request = 1'b1;
  logic ecc_rst_request = 1'b1;
  logic onfi_rst_request = 1'b1;
  logic sys_rst;
  logic ecc_rst;
  logic onfi_rst;

  reset_sync sys_reset (.clk(sys_clk), .async_rst(sys_rst_request), .rst(sys_rst));
  reset_sync ecc_reset (.clk(ecc_clk), .async_rst(ecc_rst_request), .rst(ecc_rst));
  reset_sync onfi_reset (.clk(onfi_clk), .async_rst(onfi_rst_request), .rst(onfi_rst));

  // Manager side
  logic             command_valid = 1'b0;
  logic             command_ready;
  channel_command_t command;
  logic             done_valid;
  logic             done_ready;
  channel_done_t    done;
  logic             channel_reset;

  // Ring port
  logic        ring_request_valid;
  logic        ring_request_ready;
  logic        ring_request_write;
  logic [17:0] ring_request_burst;
  logic        ring_write_valid;
  logic        ring_write_ready;
  logic [31:0] ring_write_data;
  logic        ring_write_done;
  logic        ring_read_valid;
  logic        ring_read_ready;
  logic [31:0] ring_read_data;
  logic        ring_read_last;
  int          ring_stall = 20;

  ring_model #(.SLOTS(16)) ring (
    .clk(sys_clk), .rst(sys_rst), .stall_percent(ring_stall),
    .request_valid(ring_request_valid), .request_ready(ring_request_ready), .request_write(ring_request_write),
    .request_burst(ring_request_burst), .write_valid(ring_write_valid), .write_ready(ring_write_ready),
    .write_data(ring_write_data), .write_done(ring_write_done), .read_valid(ring_read_valid),
    .read_ready(ring_read_ready), .read_data(ring_read_data), .read_last(ring_read_last)
  );

  // Decoder shared with an idle second channel
  logic [1:0] decode_in_valid;
  logic [1:0] decode_in_ready;
  logic [7:0] decode_in_data [2];
  logic [1:0] decode_out_valid;
  logic [1:0] decode_out_ready;
  logic [7:0] decode_out_data;
  logic       decode_out_last;
  logic       decode_out_uncorrectable;
  logic [5:0] decode_out_error_count;

  // Second channel of the decoder: whole codewords of random data with 0 to 24 bit errors, when enabled
  bit           neighbour_enable = 1'b0;
  logic         neighbour_valid = 1'b0;
  logic [7:0]   neighbour_data = 8'h00;
  logic         neighbour_ready = 1'b0;
  byte unsigned neighbour_codeword [CODEWORD_BYTES];
  int           neighbour_index = 0;
  byte unsigned neighbour_expected [$];
  int           neighbour_errors [$];
  int           neighbour_sent = 0;
  int           neighbour_checked = 0;
  int           neighbour_bad = 0;
  int           neighbour_byte = 0;
  int           neighbour_sector_bad = 0;

  assign decode_in_valid[1]  = neighbour_valid;
  assign decode_in_data[1]   = neighbour_data;
  assign decode_out_ready[1] = neighbour_ready;

  task automatic neighbour_prepare();
    byte unsigned sector [SECTOR_BYTES];
    int errors;
    for (int i = 0; i < SECTOR_BYTES; i++) begin
      sector[i] = 8'($urandom());
      neighbour_expected.push_back(sector[i]);
    end
    bch_model_encode(sector, neighbour_codeword);
    errors = $urandom_range(24);
    for (int i = 0; i < errors; i++)
      neighbour_codeword[(i * 337 + 5) % CODEWORD_BYTES] ^= 8'(1 << (i % 8));
    neighbour_errors.push_back(errors);
  endtask

  always @(posedge ecc_clk) begin
    neighbour_ready <= ($urandom_range(99) < 80);
    if (neighbour_valid && decode_in_ready[1]) begin
      neighbour_index++;
      if (neighbour_index == CODEWORD_BYTES) begin
        neighbour_valid <= 1'b0;
        neighbour_sent++;
      end else begin
        neighbour_data <= neighbour_codeword[neighbour_index];
      end
    end else if (!neighbour_valid && neighbour_enable && !ecc_rst) begin
      neighbour_prepare();
      neighbour_index = 0;
      neighbour_data  <= neighbour_codeword[0];
      neighbour_valid <= 1'b1;
    end

    if (decode_out_valid[1] && neighbour_ready) begin
      if (neighbour_expected.size() == 0 || decode_out_data != neighbour_expected.pop_front())
        neighbour_sector_bad = 1;
      neighbour_byte++;
      if (decode_out_last) begin
        if (neighbour_byte != SECTOR_BYTES || decode_out_uncorrectable
            || 32'(decode_out_error_count) != neighbour_errors.pop_front())
          neighbour_sector_bad = 1;
        neighbour_bad += neighbour_sector_bad;
        neighbour_checked++;
        neighbour_sector_bad = 0;
        neighbour_byte = 0;
      end
    end
  end

  decoder_share decoders (
    .clk(ecc_clk), .rst(ecc_rst),
    .in_valid(decode_in_valid), .in_ready(decode_in_ready), .in_data(decode_in_data),
    .out_valid(decode_out_valid), .out_ready(decode_out_ready), .out_data(decode_out_data),
    .out_last(decode_out_last), .out_uncorrectable(decode_out_uncorrectable),
    .out_error_count(decode_out_error_count)
  );

  // Pins
  tri   [7:0] onfi_dq;
  logic       onfi_cle;
  logic       onfi_ale;
  logic       onfi_we_n;
  logic       onfi_re_n;
  logic       onfi_ce_n;
  logic       onfi_rb_n;
  logic [31:0] programs;
  logic [31:0] fails;
  logic [31:0] erases;
  logic [31:0] reads;
  logic [31:0] uncorrectable_sectors;
  logic [31:0] corrected_bits;

  flash_channel #(.CHANNEL(0), .PAGE_SECTORS(PAGE_SECTORS)) dut (
    .sys_clk, .sys_rst, .ecc_clk, .ecc_rst, .onfi_clk, .onfi_strobe_clk, .onfi_capture_clk, .onfi_rst,
    .command_valid, .command_ready, .command, .done_valid, .done_ready, .done, .channel_reset,
    .ring_request_valid, .ring_request_ready, .ring_request_write, .ring_request_burst,
    .ring_write_valid, .ring_write_ready, .ring_write_data, .ring_write_done,
    .ring_read_valid, .ring_read_ready, .ring_read_data, .ring_read_last,
    .decode_in_valid(decode_in_valid[0]), .decode_in_ready(decode_in_ready[0]), .decode_in_data(decode_in_data[0]),
    .decode_out_valid(decode_out_valid[0]), .decode_out_ready(decode_out_ready[0]),
    .decode_out_data, .decode_out_last, .decode_out_uncorrectable, .decode_out_error_count,
    .onfi_dq, .onfi_cle, .onfi_ale, .onfi_we_n, .onfi_re_n, .onfi_ce_n, .onfi_rb_n,
    .programs, .fails, .erases, .reads, .uncorrectable_sectors, .corrected_bits
  );

  // Board delays, strobes reaching the target 5.0 ns after their registers, the other outputs 3.5 ns after theirs
  logic       we_at_target = 1'b1;
  logic       re_at_target = 1'b1;
  logic       cle_at_target = 1'b0;
  logic       ale_at_target = 1'b0;
  logic       ce_at_target = 1'b1;
  logic [7:0] dq_at_target = 8'h00;
  logic       host_drives_at_target = 1'b0;
  logic [7:0] target_dq;
  logic       target_dq_oe;

  always @(onfi_we_n) we_at_target <= #5.0 onfi_we_n;
  always @(onfi_re_n) re_at_target <= #5.0 onfi_re_n;
  always @(onfi_cle) cle_at_target <= #3.5 onfi_cle;
  always @(onfi_ale) ale_at_target <= #3.5 onfi_ale;
  always @(onfi_ce_n) ce_at_target <= #3.5 onfi_ce_n;
  always @(onfi_dq) dq_at_target <= #3.5 onfi_dq;
  always @(dut.controller.io.dq_drive) host_drives_at_target <= #3.5 dut.controller.io.dq_drive;

  assign onfi_dq = target_dq_oe ? target_dq : 8'bz;

  onfi_target_model #(.LUNS(4), .BLOCKS(16), .PAGES(4)) target (
    .we_n(we_at_target), .re_n(re_at_target), .cle(cle_at_target), .ale(ale_at_target), .ce_n(ce_at_target),
    .dq_in(dq_at_target), .host_drives(host_drives_at_target),
    .dq_out(target_dq), .dq_oe(target_dq_oe), .rb_n(onfi_rb_n)
  );

  // Completions and reset notices
  channel_done_t completions [$];
  int            notices = 0;

  always_ff @(posedge sys_clk)
    done_ready <= ($urandom_range(99) < 70);

  bit trace;
  initial trace = $test$plusargs("trace");

  always @(posedge sys_clk) begin
    if (trace && command_valid && command_ready)
      $display("tb %0t: command op %0d attempt %0d row %06h", $time, command.op, command.attempt, command.row);
    if (trace && dut.descriptor_read_valid && dut.descriptor_read_ready)
      $display("tb %0t: descriptor op %0d LUN %0d", $time, dut.descriptor_read_data.op, dut.descriptor_read_data.lun);
    if (trace && done_valid && done_ready)
      $display("tb %0t: done op %0d attempt %0d page %0d row %06h failed %0d", $time, done.op, done.attempt,
               done.page_number, done.row, done.failed);
    if (done_valid && done_ready)
      completions.push_back(done);
    if (channel_reset)
      notices++;
  end

  // The decoder must never wait for this channel inside a codeword
  int decoder_waits = 0;
  int program_pauses = 0;
  int program_bytes = 0;

  always @(posedge ecc_clk)
    if (decoders.granted && !decoders.owner && !decode_in_valid[0])
      decoder_waits++;

  always @(posedge onfi_clk)
    if (dut.controller.running && dut.controller.write_stream && dut.controller.bus.advance) begin
      if (dut.controller.op_ready)
        program_bytes++;
      else if (!dut.controller.program_valid)
        program_pauses++;
    end

  // A controller step must last two cycles at least, because the step decoded ahead follows the step index a cycle
  // late; a step that ends in its first cycle shifts the rest of its sequence
  int  early_steps = 0;
  bit  step_loaded = 1'b0;

  always @(posedge onfi_clk) begin
    if (dut.controller.running && dut.controller.step_done && step_loaded && !dut.controller.rst)
      early_steps++;
    step_loaded <= dut.controller.step_load == 2'd1 || dut.controller.step_done;
  end

  // The single-clock FIFOs of the channel build their RAM without the read-during-write bypass (READ_WRITE_CHECK 0).
  // A read and a write of one address must never meet in one cycle.
  int read_write_meets = 0;

  always @(posedge onfi_clk)
    if (dut.program_slice.storage.write_enable && dut.program_slice.storage.read_enable
        && dut.program_slice.storage.write_address == dut.program_slice.storage.read_address)
      read_write_meets++;

  always @(posedge ecc_clk) begin
    if (dut.buffer_slice.storage.write_enable && dut.buffer_slice.storage.read_enable
        && dut.buffer_slice.storage.write_address == dut.buffer_slice.storage.read_address)
      read_write_meets++;
    if (dut.decoder_side.records.storage.write_enable && dut.decoder_side.records.storage.read_enable
        && dut.decoder_side.records.storage.write_address == dut.decoder_side.records.storage.read_address)
      read_write_meets++;
  end

  always @(posedge sys_clk) begin
    if (dut.mover.write_slice.storage.write_enable && dut.mover.write_slice.storage.read_enable
        && dut.mover.write_slice.storage.write_address == dut.mover.write_slice.storage.read_address)
      read_write_meets++;
    if (dut.mover.request_slice.storage.write_enable && dut.mover.request_slice.storage.read_enable
        && dut.mover.request_slice.storage.write_address == dut.mover.request_slice.storage.read_address)
      read_write_meets++;
  end

  // The page reader takes ring read data in every state out of reset; words may be taken only while it reads or
  // drains a page (states R_DATA and R_DRAIN, 1 and 2)
  int stray_words = 0;

  always @(posedge sys_clk)
    if (ring_read_valid && ring_read_ready && !(dut.mover.reader.state inside {3'd1, 3'd2}))
      stray_words++;

  // The page reader's busy register must equal its state being other than R_IDLE (0) or a start being taken
  int busy_mismatches = 0;

  always @(posedge sys_clk)
    if (!sys_rst && dut.mover.reader.busy != (dut.mover.reader.state != 3'd0 || dut.mover.reader.started))
      busy_mismatches++;

  // Writes that the channel makes without looking at ready must always fit
  int overflows = 0;

  always @(posedge sys_clk)
    if (dut.mover.write_slice.write_valid && !dut.mover.write_slice.write_ready && !sys_rst)
      overflows++;

  always @(posedge sys_clk)
    if (dut.page_write_valid && !dut.page_fifo.write_ready && !dut.page_write_in_reset) begin
      overflows++;
      if (trace)
        $display("tb %0t: page FIFO overflow, free %0d, reserved %0d, state %0d", $time, dut.page_write_free,
                 dut.mover.reader.words_reserved, dut.mover.reader.state);
    end

  always @(posedge onfi_clk)
    if ((dut.report_write_valid && !dut.report_fifo.write_ready && !dut.controller.rst)
        || (dut.buffer_write_valid && !dut.read_buffer.write_ready && !dut.controller.rst)) begin
      overflows++;
      if (trace)
        $display("tb %0t: report or read buffer overflow", $time);
    end

  always @(posedge ecc_clk)
    if (dut.data_write_valid && !dut.data_fifo.write_ready && !dut.data_write_in_reset) begin
      overflows++;
      if (trace)
        $display("tb %0t: corrected data FIFO overflow", $time);
    end

  // Commands
  task automatic send(input channel_command_t value);
    if (trace)
      $display("tb %0t: send op %0d row %06h", $time, value.op, value.row);
    @(negedge sys_clk);
    command       = value;
    command_valid = 1'b1;
    #0.5;
    while (!command_ready) begin
      @(negedge sys_clk);
      #0.5;
    end
    @(posedge sys_clk);
    #1;
    command_valid = 1'b0;
  endtask

  function automatic page_header_t header_of(input int page);
    page_header_t header;
    header.page_number  = page;
    header.recording    = 32'h0000_0007;
    header.first_record = 16'(page * 4 + 64);
    header.used_bytes   = 16'd16384;
    header.record_count = 16'(page + 3);
    header.flags        = 16'h0000;
    header.min_stamp    = 64'h0000_0100_0000_0000 + 64'(page) * 1000;
    header.max_stamp    = 64'h0000_0100_0000_0000 + 64'(page) * 1000 + 999;
    return header;
  endfunction

  function automatic flash_row_t row_of(input int lun, input int block, input int page);
    return '{lun: 2'(lun), block: 11'(block), page: 8'(page)};
  endfunction

  // Build a page header as the log writer does, CRC included
  function automatic logic [31:0] crc_reference(input byte unsigned bytes[64], input int count);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc = crc ^ 32'(bytes[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB8_8320) : (crc >> 1);
    end
    return ~crc;
  endfunction

  function automatic void header_bytes(input page_header_t value, output byte unsigned header[64]);
    for (int i = 0; i < 64; i++)
      header[i] = 8'h00;
    {header[3], header[2], header[1], header[0]} = 32'h5244_5353;
    {header[5], header[4]} = 16'd1;
    {header[7], header[6]} = value.flags;
    {header[11], header[10], header[9], header[8]} = value.page_number;
    {header[15], header[14], header[13], header[12]} = value.recording;
    {header[17], header[16]} = value.first_record;
    {header[19], header[18]} = value.used_bytes;
    {header[21], header[20]} = value.record_count;
    for (int i = 0; i < 8; i++) begin
      header[24 + i] = value.min_stamp[8*i +: 8];
      header[32 + i] = value.max_stamp[8*i +: 8];
    end
    {header[63], header[62], header[61], header[60]} = crc_reference(header, 60);
  endfunction

  // Write the header of a page into bytes 0..63 of its ring slot
  task automatic write_header(input int page, input int slot);
    byte unsigned header [64];
    header_bytes(header_of(page), header);
    for (int i = 0; i < 16; i++)
      ring.memory[slot * 4096 + i] = {header[4*i+3], header[4*i+2], header[4*i+1], header[4*i]};
  endtask

  task automatic program_pages(input int attempt, input flash_row_t row, input int page, input int slot,
                               input bit pair, input int page_pair, input int slot_pair);
    channel_command_t value;
    write_header(page, slot);
    if (pair)
      write_header(page_pair, slot_pair);
    value = '0;
    value.op          = pair ? OP_PROGRAM_PAIR : OP_PROGRAM;
    value.attempt     = 4'(attempt);
    value.row         = row;
    value.slot        = 12'(slot);
    value.slot_pair   = 12'(slot_pair);
    value.page_number = page;
    send(value);
  endtask

  task automatic program_index(input int attempt, input flash_row_t row, input int pages, input int records);
    channel_command_t value;
    value = '0;
    value.op            = OP_PROGRAM_INDEX;
    value.attempt       = 4'(attempt);
    value.row           = row;
    value.page_number   = pages;
    value.recording     = 32'h0000_0007;
    value.index_records = records;
    value.slot          = 12'hFFF;
    send(value);
  endtask

  task automatic erase_pair(input int attempt, input flash_row_t row);
    channel_command_t value;
    value = '0;
    value.op      = OP_ERASE_PAIR;
    value.attempt = 4'(attempt);
    value.row     = row;
    send(value);
  endtask

  task automatic read_page(input int attempt, input flash_row_t row, input int page, input int slot);
    channel_command_t value;
    value = '0;
    value.op                 = OP_READ;
    value.attempt            = 4'(attempt);
    value.row                = row;
    value.slot               = 12'(slot);
    value.page_number        = page;
    send(value);
  endtask

  task automatic read_status(input int attempt, input flash_row_t row);
    channel_command_t value;
    value = '0;
    value.op      = OP_READ_STATUS;
    value.attempt = 4'(attempt);
    value.row     = row;
    send(value);
  endtask

  // Send RESET LUN, which the channel must take at once also on a busy LUN, and wait for its completion
  task automatic reset_lun(input int attempt, input int lun, input bit busy);
    channel_command_t value;
    realtime offered;
    realtime taken;
    value = '0;
    value.op      = OP_RESET_LUN;
    value.attempt = 4'(attempt);
    value.row     = row_of(lun, 0, 0);
    offered = $realtime;
    send(value);
    taken = $realtime;
    check(taken - offered < 100.0, $sformatf("RESET LUN to LUN %0d, %0s, taken after %0.1f ns", lun,
                                             busy ? "busy" : "idle", taken - offered));
    expect_done(OP_RESET_LUN, attempt, 0, row_of(lun, 0, 0), 1'b0, 20, result);
    check(!busy || $realtime - taken < 15000.0,
          $sformatf("RESET LUN to LUN %0d completed %0.1f us after it was taken", lun, ($realtime - taken) / 1000.0));
  endtask

  // Wait for a completion that matches, with a time-out in microseconds
  task automatic expect_done(input channel_op_t op, input int attempt, input int page, input flash_row_t row,
                             input bit failed_expected, input int timeout_us, output channel_done_t found);
    bit seen;
    seen = 1'b0;
    found = '0;
    for (int waited = 0; waited < timeout_us * 10 && !seen; waited++) begin
      foreach (completions[i])
        if (!seen && completions[i].op == op && completions[i].attempt == 4'(attempt)
            && completions[i].page_number == page && completions[i].row == row) begin
          found = completions[i];
          completions.delete(i);
          seen = 1'b1;
        end
      if (!seen)
        #100;
    end
    check(seen, $sformatf("completion op %0d attempt %0d page %0d row %06h", op, attempt, page, row));
    if (seen)
      check(found.failed == failed_expected, $sformatf("op %0d page %0d failed %0d", op, page, found.failed));
  endtask

  // Reference page: the slot as it stands, or a closing index page when slot is negative
  task automatic reference_page(input int page, input int slot, output byte unsigned bytes[16384]);
    byte unsigned header [64];
    page_header_t value;
    if (slot < 0) begin
      value = '0;
      value.page_number  = page;
      value.recording    = 32'h0000_0007;
      value.first_record = 16'hFFFF;
      value.used_bytes   = 16'd64;
      value.flags        = 16'h0002;
      value.min_stamp    = 64'(index_records_sent);
      header_bytes(value, header);
      for (int i = 0; i < 16384; i++)
        bytes[i] = (i < 64) ? header[i] : 8'h00;
    end else begin
      for (int i = 0; i < 16384; i++)
        bytes[i] = ring.memory[slot * 4096 + i / 4][8 * (i % 4) +: 8];
    end

    // Make the reference wrong on request, to see the checks fail
    if ($test$plusargs("plant"))
      bytes[60] = bytes[60] ^ 8'h01;
  endtask

  // Compare the flash page with the encoded reference
  task automatic check_flash_page(input int page, input int slot, input flash_row_t row);
    byte unsigned bytes [16384];
    byte unsigned sector [SECTOR_BYTES];
    byte unsigned codeword [CODEWORD_BYTES];
    int mismatches;
    longint base;
    reference_page(page, slot, bytes);
    mismatches = 0;
    base = longint'(row) << 16;
    for (int s = 0; s < PAGE_SECTORS; s++) begin
      for (int i = 0; i < SECTOR_BYTES; i++)
        sector[i] = bytes[s * SECTOR_BYTES + i];
      bch_model_encode(sector, codeword);
      for (int i = 0; i < CODEWORD_BYTES; i++)
        if (!target.array_data.exists(base + s * CODEWORD_BYTES + i)
            || target.array_data[base + s * CODEWORD_BYTES + i] != codeword[i])
          mismatches++;
    end
    check(mismatches == 0, $sformatf("flash page %0d at row %06h: %0d bytes differ", page, row, mismatches));
  endtask

  // Compare a ring slot with the reference page, except in uncorrectable sectors
  task automatic check_ring_page(input int page, input int source_slot, input int slot, input logic [15:0] skip);
    byte unsigned bytes [16384];
    int mismatches;
    reference_page(page, source_slot, bytes);
    mismatches = 0;
    for (int i = 0; i < PAGE_SECTORS * SECTOR_BYTES; i++)
      if (!skip[i / SECTOR_BYTES] && ring.memory[slot * 4096 + i / 4][8 * (i % 4) +: 8] != bytes[i])
        mismatches++;
    check(mismatches == 0, $sformatf("ring slot %0d for page %0d: %0d bytes differ", slot, page, mismatches));
  endtask

  // Inject bit errors in the next read of a row, sector by sector
  task automatic inject(input flash_row_t row, input int sector, input int count);
    int key;
    key = int'(row);
    for (int i = 0; i < count; i++)
      target.flips[key].push_back(sector * CODEWORD_BYTES * 8 + 37 * i + 11);
  endtask

  task automatic wait_up();
    int cycles;
    cycles = 0;
    while (!(dut.mover.channel_up && !channel_reset) && cycles < 2_000_000) begin
      @(posedge sys_clk);
      cycles++;
    end
    check(cycles < 2_000_000, "channel comes up");
  endtask

  // Reset one domain at a given time after a trigger, the domain changing from one call to the next
  int sweep_resets = 0;
  int sweep_low_strobes = 0;
  int sweep_unparked = 0;

  task automatic reset_after(input realtime delay);
    realtime duration;
    #(delay);
    if (!onfi_we_n || !onfi_re_n)
      sweep_low_strobes++;
    if (trace)
      $display("tb %0t: reset %0d, WE# %0d RE# %0d CLE %0d ALE %0d slow %0d step %s", $time, sweep_resets, onfi_we_n,
               onfi_re_n, onfi_cle, onfi_ale, dut.controller.slow, dut.controller.step.kind.name());
    duration = (sweep_resets % 2 == 0) ? 100.0 : 400.0;
    unique case (sweep_resets % 3)
      0:       onfi_rst_request = 1'b1;
      1:       ecc_rst_request = 1'b1;
      default: sys_rst_request = 1'b1;
    endcase

    // The bus must be parked within 130 ns of a reset that lasts
    #(duration);
    if (duration > 130.0 && !(onfi_ce_n && onfi_we_n && onfi_re_n && !dut.controller.io.dq_drive && !onfi_cle
                              && !onfi_ale))
      sweep_unparked++;
    onfi_rst_request = 1'b0;
    ecc_rst_request  = 1'b0;
    sys_rst_request  = 1'b0;
    sweep_resets++;
    wait_up();
    #3000;
    completions.delete();
  endtask

  // Tests
  channel_done_t result;
  int            index_records_sent = 0;

  initial begin
    int resets_before;
    int notices_before;
    realtime start;
    realtime elapsed;
    $display("flash self-check, %0d sectors per page", PAGE_SECTORS);

    // Fill the ring
    for (int i = 0; i < 16 * 4096; i++)
      ring.memory[i] = $urandom();

    // Power-up with every domain in reset
    #203 sys_rst_request = 1'b0;
    #57 onfi_rst_request = 1'b0;
    #131 ecc_rst_request = 1'b0;
    wait_up();
    check(notices == 0, "no reset notice after power-up");
    #20000;
    check(target.commands_seen[8'hFF] == 1 && target.commands_seen[8'hEF] == 1, "RESET and SET FEATURES at power-up");
    check(target.mode == 5, "timing mode 5 set");
    begin
      string expected_cycles [$];
      string seen;
      expected_cycles = '{"C ff", "C ef", "A 01", "D 05", "D 00", "D 00", "D 00"};
      seen = "";
      for (int i = 0; i < target.cycles_logged.size(); i++)
        seen = {seen, (i == 0) ? "" : ", ", target.cycles_logged[i]};
      for (int i = 0; i < expected_cycles.size(); i++)
        check(i < target.cycles_logged.size() && target.cycles_logged[i] == expected_cycles[i],
              $sformatf("power-up bus cycle %0d is %s, seen: %s", i, expected_cycles[i], seen));
    end
    $display("power-up done at %0t", $time);

    // Erase a block pair on every LUN, back to back
    for (int lun = 0; lun < 4; lun++)
      erase_pair(1, row_of(lun, 0, 0));
    for (int lun = 0; lun < 4; lun++)
      expect_done(OP_ERASE_PAIR, 1, 0, row_of(lun, 0, 0), 1'b0, 400, result);
    $display("erases done at %0t", $time);

    // Two-plane programs on LUNs 0 and 2, a single-plane one on LUN 1
    program_pages(1, row_of(0, 0, 0), 0, 0, 1'b1, 8, 1);
    program_pages(2, row_of(1, 0, 0), 16, 2, 1'b0, 0, 0);
    program_pages(3, row_of(2, 0, 0), 32, 3, 1'b1, 40, 4);
    expect_done(OP_PROGRAM_PAIR, 1, 0, row_of(0, 0, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 1, 8, row_of(0, 1, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM, 2, 16, row_of(1, 0, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 3, 32, row_of(2, 0, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 3, 40, row_of(2, 1, 0), 1'b0, 2000, result);
    check_flash_page(0, 0, row_of(0, 0, 0));
    check_flash_page(8, 1, row_of(0, 1, 0));
    check_flash_page(16, 2, row_of(1, 0, 0));
    check_flash_page(32, 3, row_of(2, 0, 0));
    check_flash_page(40, 4, row_of(2, 1, 0));
    $display("programs done at %0t", $time);

    // Reads with corrected and uncorrectable sectors
    inject(row_of(0, 0, 0), 0, 5);
    inject(row_of(0, 0, 0), PAGE_SECTORS - 1, 24);
    inject(row_of(0, 1, 0), 0, 30);
    read_page(1, row_of(0, 0, 0), 0, 8);
    read_page(1, row_of(0, 1, 0), 8, 9);
    read_page(1, row_of(1, 0, 0), 16, 10);
    read_page(1, row_of(2, 1, 0), 40, 11);
    expect_done(OP_READ, 1, 0, row_of(0, 0, 0), 1'b0, 2000, result);
    check(result.uncorrectable == 16'h0000 && result.corrected == 10'd29,
          $sformatf("page 0 mask %04h corrected %0d", result.uncorrectable, result.corrected));
    expect_done(OP_READ, 1, 8, row_of(0, 1, 0), 1'b0, 2000, result);
    check(result.uncorrectable == 16'h0001 && result.corrected == 10'd0,
          $sformatf("page 8 mask %04h corrected %0d", result.uncorrectable, result.corrected));
    expect_done(OP_READ, 1, 16, row_of(1, 0, 0), 1'b0, 2000, result);
    expect_done(OP_READ, 1, 40, row_of(2, 1, 0), 1'b0, 2000, result);
    check_ring_page(0, 0, 8, 16'h0000);
    check_ring_page(8, 1, 9, 16'h0001);
    check_ring_page(16, 2, 10, 16'h0000);
    check_ring_page(40, 4, 11, 16'h0000);
    $display("reads done at %0t", $time);

    // Status of a LUN, a failed erase and a program that fails on plane 1
    read_status(5, row_of(0, 0, 0));
    expect_done(OP_READ_STATUS, 5, 0, row_of(0, 0, 0), 1'b0, 100, result);
    target.bad_block[3 * 4096 + 4] = 1;
    erase_pair(2, row_of(3, 4, 0));
    expect_done(OP_ERASE_PAIR, 2, 0, row_of(3, 4, 0), 1'b1, 400, result);
    erase_pair(3, row_of(3, 6, 0));
    expect_done(OP_ERASE_PAIR, 3, 0, row_of(3, 6, 0), 1'b0, 400, result);
    target.bad_block[3 * 4096 + 7] = 1;
    program_pages(4, row_of(3, 6, 0), 3, 5, 1'b1, 11, 6);
    expect_done(OP_PROGRAM_PAIR, 4, 3, row_of(3, 6, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 4, 11, row_of(3, 7, 0), 1'b1, 2000, result);
    $display("status and failures done at %0t", $time);

    // onfi_clk reset in the data input of a program
    resets_before = target.commands_seen[8'hFF];
    notices_before = notices;
    program_pages(5, row_of(0, 0, 1), 48, 7, 1'b1, 56, 12);
    #15000;
    onfi_rst_request = 1'b1;
    #100 onfi_rst_request = 1'b0;
    wait_up();
    #2000;
    check(notices == notices_before + 1, "one reset notice after an onfi_clk reset");
    check(target.commands_seen[8'hFF] == resets_before + 1, "RESET after an onfi_clk reset");
    program_pages(6, row_of(0, 0, 2), 48, 7, 1'b1, 56, 12);
    expect_done(OP_PROGRAM_PAIR, 6, 48, row_of(0, 0, 2), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 6, 56, row_of(0, 1, 2), 1'b0, 2000, result);
    check_flash_page(48, 7, row_of(0, 0, 2));
    check_flash_page(56, 12, row_of(0, 1, 2));
    check(completions.size() == 0, "no completion of the interrupted program");
    $display("onfi_clk reset done at %0t", $time);

    // ecc_clk reset while a page is being read back, then the read again
    notices_before = notices;
    read_page(2, row_of(0, 0, 2), 48, 13);
    wait (dut.decode_in_valid);
    #3000;
    ecc_rst_request = 1'b1;
    #100 ecc_rst_request = 1'b0;
    wait_up();
    #100;
    check(notices == notices_before + 1, "one reset notice after an ecc_clk reset");
    read_page(3, row_of(0, 0, 2), 48, 13);
    expect_done(OP_READ, 3, 48, row_of(0, 0, 2), 1'b0, 2000, result);
    check(result.uncorrectable == 16'h0000, "page 48 read after the ecc_clk reset");
    check_ring_page(48, 7, 13, 16'h0000);
    foreach (completions[i])
      check(completions[i].attempt == 4'd2, "only the interrupted read may complete besides");
    completions.delete();
    $display("ecc_clk reset done at %0t", $time);

    // Counters so far
    #100;
    check(programs == 8 && fails == 2 && erases == 5 && reads >= 5 && reads <= 6,
          $sformatf("counters programs %0d fails %0d erases %0d reads %0d", programs, fails, erases, reads));
    check(uncorrectable_sectors == 1 && corrected_bits == 29,
          $sformatf("counters uncorrectable %0d corrected %0d", uncorrectable_sectors, corrected_bits));

    // sys_clk reset during a program; no notice follows, and the channel works afterwards
    notices_before = notices;
    resets_before = target.commands_seen[8'hFF];
    program_pages(7, row_of(1, 0, 1), 64, 14, 1'b0, 0, 0);
    #8000;
    sys_rst_request = 1'b1;
    #100 sys_rst_request = 1'b0;
    wait_up();
    #2000;
    check(notices == notices_before, "no reset notice after a sys_clk reset");
    check(target.commands_seen[8'hFF] == resets_before + 1, "RESET after a sys_clk reset");
    program_pages(8, row_of(1, 0, 2), 64, 14, 1'b0, 0, 0);
    expect_done(OP_PROGRAM, 8, 64, row_of(1, 0, 2), 1'b0, 2000, result);
    check_flash_page(64, 14, row_of(1, 0, 2));
    read_page(4, row_of(1, 0, 2), 64, 15);
    expect_done(OP_READ, 4, 64, row_of(1, 0, 2), 1'b0, 2000, result);
    check_ring_page(64, 14, 15, 16'h0000);
    $display("sys_clk reset done at %0t", $time);

    // Closing index page, built by the mover, then read back into a slot
    index_records_sent = 32'h0012_3457;
    program_index(9, row_of(2, 0, 1), 77, index_records_sent);
    expect_done(OP_PROGRAM_INDEX, 9, 77, row_of(2, 0, 1), 1'b0, 2000, result);
    check_flash_page(77, -1, row_of(2, 0, 1));
    read_page(5, row_of(2, 0, 1), 77, 15);
    expect_done(OP_READ, 5, 77, row_of(2, 0, 1), 1'b0, 2000, result);
    check_ring_page(77, -1, 15, 16'h0000);
    check(programs == 2, $sformatf("programs counter %0d after the index page", programs));
    $display("closing index done at %0t", $time);

    // RESET LUN to an idle LUN and during an erase, a two-plane program and a read, each LUN used again afterwards
    reset_lun(11, 0, 1'b0);
    check(target.reset_lun_log.size() == 1 && target.reset_lun_log[0] == "00 00 00",
          "RESET LUN to LUN 0 sends FAh, 00h, 00h, 00h");

    erase_pair(12, row_of(1, 2, 0));
    while (!target.running(1, "LUN_ERASE"))
      #100;
    #2000;
    reset_lun(13, 1, 1'b1);
    check(target.erases_aborted == 1, "RESET LUN aborts the running erase on LUN 1");
    check(target.reset_lun_log.size() == 2 && target.reset_lun_log[1] == "00 00 08",
          "RESET LUN to LUN 1 sends the row bytes 00h, 00h, 08h");
    #40000;
    check(completions.size() == 0, $sformatf("%0d completions besides the RESET LUN on LUN 1", completions.size()));
    completions.delete();
    erase_pair(14, row_of(1, 2, 0));
    expect_done(OP_ERASE_PAIR, 14, 0, row_of(1, 2, 0), 1'b0, 400, result);
    program_pages(15, row_of(1, 2, 0), 80, 5, 1'b1, 88, 6);
    expect_done(OP_PROGRAM_PAIR, 15, 80, row_of(1, 2, 0), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 15, 88, row_of(1, 3, 0), 1'b0, 2000, result);
    check_flash_page(80, 5, row_of(1, 2, 0));
    check_flash_page(88, 6, row_of(1, 3, 0));

    program_pages(1, row_of(2, 0, 2), 96, 7, 1'b1, 104, 12);
    while (!target.running(2, "LUN_PROGRAM"))
      #100;
    #2000;
    reset_lun(2, 2, 1'b1);
    check(target.programs_aborted == 1, "RESET LUN aborts the running program on LUN 2");
    #40000;
    check(completions.size() == 0, $sformatf("%0d completions besides the RESET LUN on LUN 2", completions.size()));
    completions.delete();
    program_pages(3, row_of(2, 0, 3), 112, 7, 1'b1, 120, 12);
    expect_done(OP_PROGRAM_PAIR, 3, 112, row_of(2, 0, 3), 1'b0, 2000, result);
    expect_done(OP_PROGRAM_PAIR, 3, 120, row_of(2, 1, 3), 1'b0, 2000, result);
    check_flash_page(112, 7, row_of(2, 0, 3));
    read_page(4, row_of(2, 1, 3), 120, 14);
    expect_done(OP_READ, 4, 120, row_of(2, 1, 3), 1'b0, 2000, result);
    check_ring_page(120, 12, 14, 16'h0000);

    read_page(5, row_of(2, 0, 3), 112, 13);
    while (!target.running(2, "LUN_READ"))
      #100;
    #500;
    reset_lun(6, 2, 1'b1);
    check(target.reads_aborted == 1, "RESET LUN aborts the running read on LUN 2");
    #40000;
    check(completions.size() == 0, $sformatf("%0d completions besides the RESET LUN during a read",
                                             completions.size()));
    completions.delete();
    read_page(7, row_of(2, 0, 3), 112, 13);
    expect_done(OP_READ, 7, 112, row_of(2, 0, 3), 1'b0, 2000, result);
    check_ring_page(112, 7, 13, 16'h0000);
    $display("RESET LUN done at %0t", $time);

    // Throughput of two-plane programs and reads over four LUNs
    if (FULL_RUN) begin
      for (int lun = 0; lun < 4; lun++)
        erase_pair(10, row_of(lun, 8, 0));
      for (int lun = 0; lun < 4; lun++)
        expect_done(OP_ERASE_PAIR, 10, 0, row_of(lun, 8, 0), 1'b0, 400, result);
      program_bytes = 0;
      program_pauses = 0;
      start = $realtime;
      for (int page = 0; page < 2; page++)
        for (int lun = 0; lun < 4; lun++)
          program_pages(11, row_of(lun, 8, page), 1000 + 16 * (4 * page + lun), 2 * lun + page, 1'b1,
                        1008 + 16 * (4 * page + lun), 8 + 2 * lun + page);
      for (int page = 0; page < 2; page++)
        for (int lun = 0; lun < 4; lun++) begin
          expect_done(OP_PROGRAM_PAIR, 11, 1000 + 16 * (4 * page + lun), row_of(lun, 8, page), 1'b0, 20000, result);
          expect_done(OP_PROGRAM_PAIR, 11, 1008 + 16 * (4 * page + lun), row_of(lun, 9, page), 1'b0, 20000, result);
        end
      elapsed = $realtime - start;
      $display("programs: 16 pages of %0d bytes in %0.1f us, %0.1f MB/s on the bus; %0d bytes, %0d pause cycles",
               PAGE_FLASH_BYTES, elapsed / 1000.0, 16.0 * PAGE_FLASH_BYTES / elapsed * 1000.0, program_bytes,
               program_pauses);
      check(16.0 * PAGE_FLASH_BYTES / elapsed * 1000.0 > 45.0, "two-plane programs keep the bus above 45 MB/s");
      for (int lun = 0; lun < 4; lun++)
        check_flash_page(1000 + 16 * lun, 2 * lun, row_of(lun, 8, 0));

      // The reads share their decoder with a second channel that sends codewords all the time
      neighbour_enable = 1'b1;
      start = $realtime;
      for (int page = 0; page < 2; page++)
        for (int lun = 0; lun < 4; lun++)
          read_page(12, row_of(lun, 8 + page, 0), 1000 + 16 * lun + 8 * page, 8 * page + 2 * lun);
      for (int page = 0; page < 2; page++)
        for (int lun = 0; lun < 4; lun++)
          expect_done(OP_READ, 12, 1000 + 16 * lun + 8 * page, row_of(lun, 8 + page, 0), 1'b0, 20000, result);
      elapsed = $realtime - start;
      neighbour_enable = 1'b0;
      $display("reads: 8 pages in %0.1f us, %0.1f MB/s on the bus, with %0d codewords of the other channel",
               elapsed / 1000.0, 8.0 * PAGE_FLASH_BYTES / elapsed * 1000.0, neighbour_sent);
      check(8.0 * PAGE_FLASH_BYTES / elapsed * 1000.0 > 35.0, "reads keep the bus above 35 MB/s beside a busy channel");
      for (int lun = 0; lun < 4; lun++)
        check_ring_page(1000 + 16 * lun, 2 * lun, 2 * lun, 16'h0000);
      #200000;
      check(neighbour_sent > 100 && neighbour_checked == neighbour_sent && neighbour_bad == 0,
            $sformatf("other channel: %0d sent, %0d back, %0d wrong", neighbour_sent, neighbour_checked,
                      neighbour_bad));
      check(decoder_waits == 0, $sformatf("decoder waited %0d cycles inside codewords", decoder_waits));
    end

    // A reset of each domain at every phase of a strobe, 1 ns apart over a mode 5 bus cycle and its hold, 4 ns apart
    // over a mode 0 cycle, with the target model checking every edge
    begin
      int errors_before;
      int low_before;
      errors_before = target.errors;

      low_before = sweep_low_strobes;
      for (int offset = 0; offset < 26; offset++) begin
        program_pages(1, row_of(offset % 4, 12, 0), 200, 0, 1'b0, 0, 0);
        wait (dut.controller.running && dut.controller.write_stream);
        repeat (3) @(negedge onfi_we_n);
        reset_after(offset);
      end
      check(sweep_low_strobes > low_before, "resets during data input met WE# low");
      $display("reset sweep: data input done at %0t", $time);

      low_before = sweep_low_strobes;
      for (int offset = 0; offset < 26; offset++) begin
        read_page(1, row_of(0, 0, 2), 48, 13);
        wait (dut.controller.running && dut.controller.read_stream);
        repeat (3) @(negedge onfi_re_n);
        reset_after(offset);
      end
      check(sweep_low_strobes > low_before, "resets during data output met RE# low");
      $display("reset sweep: data output done at %0t", $time);

      low_before = sweep_low_strobes;
      for (int offset = 0; offset < 26; offset++) begin
        wait (!dut.controller.slow);
        read_status(1, row_of(offset % 4, 0, 0));
        @(negedge onfi_we_n iff (!dut.controller.slow && ((offset % 2 == 0) ? onfi_cle : onfi_ale)));
        reset_after(offset);
      end
      check(sweep_low_strobes > low_before, "resets in command and address cycles met WE# low");
      $display("reset sweep: command and address cycles done at %0t", $time);

      // Every reset is followed by RESET and SET FEATURES in timing mode 0, so each round meets one of the six
      // mode 0 cycles of SET FEATURES that follow the previous reset
      low_before = sweep_low_strobes;
      for (int offset = 0; offset < 104; offset += 4) begin
        repeat (1 + (offset / 4) % 6) @(negedge onfi_we_n iff dut.controller.slow);
        reset_after(offset);
      end
      check(sweep_low_strobes > low_before, "resets in timing mode 0 cycles met WE# low");

      check(sweep_unparked == 0, $sformatf("bus not parked after %0d of the resets of 400 ns", sweep_unparked));
      check(target.errors == errors_before,
            $sformatf("%0d ONFI timing or protocol errors from %0d resets at every phase of a strobe",
                      target.errors - errors_before, sweep_resets));
      $display("reset sweep done at %0t: %0d resets, %0d with a strobe low", $time, sweep_resets,
               sweep_low_strobes);
    end

    // Target model and ring model findings
    check(target.errors == 0, $sformatf("%0d ONFI timing or protocol errors", target.errors));
    check(ring.errors == 0, $sformatf("%0d ring port errors", ring.errors));
    check(overflows == 0, $sformatf("%0d writes into full FIFOs", overflows));
    check(early_steps == 0, $sformatf("%0d controller steps ended in their first cycle", early_steps));
    check(busy_mismatches == 0, $sformatf("page reader busy differs from its state in %0d cycles", busy_mismatches));
    check(stray_words == 0, $sformatf("%0d ring read words outside a page read", stray_words));
    check(read_write_meets == 0, $sformatf("%0d reads and writes of one FIFO RAM address in one cycle",
                                           read_write_meets));
    check(completions.size() == 0, $sformatf("%0d unexpected completions", completions.size()));
    $display("counters: programs %0d fails %0d erases %0d reads %0d uncorrectable %0d corrected %0d",
             programs, fails, erases, reads, uncorrectable_sectors, corrected_bits);
    flash_selfcheck_finish(passed, failed);
  end

  // Overall time-out
  initial begin
    #(FULL_RUN ? 60_000_000 : 30_000_000);
    $display("FAIL time-out");
    flash_selfcheck_finish(passed, failed + 1);
  end

endmodule
