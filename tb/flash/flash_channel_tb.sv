// Flash channel test with the ONFI target model, a ring port model and the decoder pool

`timescale 1ns / 1ps

module flash_channel_tb;

  import recorder_pkg::*;

  // Clocks: sys_clk 125 MHz, ecc_clk 90 MHz, onfi_clk 100 MHz with its strobe (306 degrees) and capture (180 degrees)
  // phases as the clock plan sets them
  logic sys_clk;
  logic ecc_clk;
  logic onfi_clk;
  logic onfi_strobe_clk;
  logic onfi_capture_clk;
  logic sys_rst;
  logic ecc_rst;
  logic onfi_rst;

  initial begin
    sys_clk = 1'b0;
    forever #4 sys_clk = ~sys_clk;
  end

  initial begin
    ecc_clk = 1'b0;
    #1.3;
    forever #5.5556 ecc_clk = ~ecc_clk;
  end

  initial begin
    onfi_clk = 1'b0;
    #2.0;
    forever #5 onfi_clk = ~onfi_clk;
  end

  initial begin
    onfi_strobe_clk = 1'b0;
    #10.5;
    forever #5 onfi_strobe_clk = ~onfi_strobe_clk;
  end

  initial begin
    onfi_capture_clk = 1'b0;
    #7.0;
    forever #5 onfi_capture_clk = ~onfi_capture_clk;
  end

  // Manager side
  logic             command_valid;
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

  // Decoder 0 of the pool, shared by channel 0 (the channel under test) and channel 1 (driven by the testbench)
  logic [1:0] pool_in_valid;
  logic [1:0] pool_in_ready;
  logic [7:0] pool_in_data [2];
  logic [1:0] pool_out_valid;
  logic [1:0] pool_out_ready;
  logic [7:0] pool_out_data;
  logic       pool_out_last;
  logic       pool_out_uncorrectable;
  logic [5:0] pool_out_error_count;

  logic       decode_in_valid;
  logic [7:0] decode_in_data;
  logic       decode_out_ready;

  // Pins
  wire  [7:0] onfi_dq;
  logic       onfi_cle;
  logic       onfi_ale;
  logic       onfi_we_n;
  logic       onfi_re_n;
  logic       onfi_ce_n;
  wire        onfi_rb_n;

  logic [31:0] programs;
  logic [31:0] fails;
  logic [31:0] erases;
  logic [31:0] reads;
  logic [31:0] uncorrectable_sectors;
  logic [31:0] corrected_bits;

  flash_channel #(.CHANNEL(0)) dut (
    .sys_clk, .sys_rst, .ecc_clk, .ecc_rst, .onfi_clk, .onfi_strobe_clk, .onfi_capture_clk, .onfi_rst,
    .command_valid, .command_ready, .command, .done_valid, .done_ready, .done, .channel_reset,
    .ring_request_valid, .ring_request_ready, .ring_request_write, .ring_request_burst,
    .ring_write_valid, .ring_write_ready, .ring_write_data, .ring_write_done,
    .ring_read_valid, .ring_read_ready, .ring_read_data, .ring_read_last,
    .decode_in_valid, .decode_in_ready(pool_in_ready[0]), .decode_in_data,
    .decode_out_valid(pool_out_valid[0]), .decode_out_ready, .decode_out_data(pool_out_data),
    .decode_out_last(pool_out_last), .decode_out_uncorrectable(pool_out_uncorrectable),
    .decode_out_error_count(pool_out_error_count),
    .onfi_dq, .onfi_cle, .onfi_ale, .onfi_we_n, .onfi_re_n, .onfi_ce_n, .onfi_rb_n,
    .programs, .fails, .erases, .reads, .uncorrectable_sectors, .corrected_bits
  );

  ring_port_model ring (
    .clk(sys_clk), .rst(sys_rst),
    .request_valid(ring_request_valid), .request_ready(ring_request_ready), .request_write(ring_request_write),
    .request_burst(ring_request_burst), .write_valid(ring_write_valid), .write_ready(ring_write_ready),
    .write_data(ring_write_data), .write_done(ring_write_done), .read_valid(ring_read_valid),
    .read_ready(ring_read_ready), .read_data(ring_read_data), .read_last(ring_read_last)
  );

  // Channel 1 of the pool is driven by the testbench
  logic       side_in_valid;
  logic [7:0] side_in_data;
  logic       side_out_ready;

  assign pool_in_valid  = {side_in_valid, decode_in_valid};
  assign pool_out_ready = {side_out_ready, decode_out_ready};
  assign pool_in_data   = '{decode_in_data, side_in_data};

  // The pool instantiates decoder_share once per channel pair and only wires it to its two channels. One instance
  // stands for it here, because three idle decoders would take three quarters of the simulation time.
  decoder_share pool (
    .clk(ecc_clk), .rst(ecc_rst),
    .in_valid(pool_in_valid), .in_ready(pool_in_ready), .in_data(pool_in_data),
    .out_valid(pool_out_valid), .out_ready(pool_out_ready), .out_data(pool_out_data), .out_last(pool_out_last),
    .out_uncorrectable(pool_out_uncorrectable), .out_error_count(pool_out_error_count)
  );

  // The ONFI target with the slow corner of the ONFI budget by default, array times scaled by 0.01
  onfi_target_model #(.NAME("channel 0 target"), .CHANNEL(0), .TIME_SCALE(0.01), .STROBE_DELAY(6.6),
                      .SIGNAL_DELAY(4.6), .OUTPUT_DELAY(0.6), .SEED(5)) target (
    .ce_n(onfi_ce_n), .cle(onfi_cle), .ale(onfi_ale), .we_n(onfi_we_n), .re_n(onfi_re_n), .wp_n(1'b1),
    .dq(onfi_dq), .rb_n(onfi_rb_n)
  );

  localparam int FLASH_PAGE_TOTAL = 16384 + 1952;

  int passed;
  int failed;
  int errors;

  // A channel that has stopped answering ends the test, with every check not yet run counted as failed
  localparam int CHECKS = 32;

  bit stuck;

  task automatic end_if_stuck();
    if (stuck || target.timing_mode != 5) begin
      $display("%0.1f ns: FAIL %0d further checks not run, because the channel %s", $realtime,
               CHECKS - passed - failed, stuck ? "stopped answering" : "did not reach timing mode 5");
      failed = CHECKS - passed;
      target.print_report();
      $display("%0d passed, %0d failed", passed, failed);
      $fatal(1, "flash channel test failed");
    end
  endtask

  function automatic void result(input bit ok, input string name);
    if (ok) begin
      passed++;
      $display("%0.1f ns: PASS %s", $realtime, name);
    end else begin
      failed++;
      $display("%0.1f ns: FAIL %s", $realtime, name);
    end
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%0.1f ns: ERROR %s", $realtime, message);
  endfunction

  // A mismatch that a named check reports in its own result
  int mismatches_shown;

  function automatic void mismatch(input string message);
    mismatches_shown++;
    if (mismatches_shown <= 40)
      $display("%0.1f ns: ERROR %s", $realtime, message);
  endfunction

  // +corrupt_expected changes one byte of every expected page, +corrupt_crc one bit of the expected CRC of every
  // index page, and +corrupt_sequence the data count of every expected program sequence, to show that the checks
  // fail
  bit corrupt_expected;
  bit corrupt_crc;
  bit corrupt_sequence;

  initial begin
    corrupt_expected = $test$plusargs("corrupt_expected");
    corrupt_crc      = $test$plusargs("corrupt_crc");
    corrupt_sequence = $test$plusargs("corrupt_sequence");
  end

  // CRC-32 of IEEE 802.3, reflected, as for the Ethernet FCS
  function automatic bit [31:0] crc32(input bit [7:0] bytes [], input int count);
    bit [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      crc ^= 32'(bytes[i]);
      for (int b = 0; b < 8; b++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void put(inout bit [7:0] bytes [], input int offset, input int size, input bit [63:0] value);
    for (int i = 0; i < size; i++)
      bytes[offset + i] = value[8 * i +: 8];
  endfunction

  // Log page as the log writer leaves it in its slot: header fields of the page format, CRC over bytes 0..59
  // stored little-endian, and a data area pattern
  function automatic void make_page(input int number, input int seed, output bit [7:0] bytes []);
    bytes = new[PAGE_BYTES];
    for (int i = 0; i < PAGE_HEADER_BYTES; i++)
      bytes[i] = 8'h00;
    put(bytes, 0, 4, 64'(PAGE_MAGIC));
    put(bytes, 4, 2, 64'(PAGE_FORMAT_VERSION));
    put(bytes, 6, 2, 64'($urandom % 8 & ~32'h2));
    put(bytes, 8, 4, 64'(number));
    put(bytes, 12, 4, 64'($urandom));
    put(bytes, 16, 2, 64'(PAGE_HEADER_BYTES + $urandom % 16000));
    put(bytes, 18, 2, 64'(PAGE_BYTES - $urandom % 4));
    put(bytes, 20, 2, 64'($urandom % 200));
    put(bytes, 24, 8, {$urandom, $urandom});
    put(bytes, 32, 8, {$urandom, $urandom});
    put(bytes, 60, 4, 64'(crc32(bytes, 60)));
    for (int i = PAGE_HEADER_BYTES; i < PAGE_BYTES; i++) begin
      bit [31:0] x;
      x = 32'(i) * 32'h9E37_79B9 ^ 32'(seed) * 32'h85EB_CA6B;
      bytes[i] = x[31:24] ^ x[11:4];
    end
  endfunction

  // Closing index page: index flag, pages in the run, first record 0xFFFF, used bytes 64, record count 0, records
  // of the run in the minimum stamp field, maximum stamp 0, zero data area
  function automatic void index_page(input int pages_in_run, input bit [31:0] recording, input bit [31:0] records,
                                     output bit [7:0] bytes []);
    bytes = new[PAGE_BYTES];
    foreach (bytes[i])
      bytes[i] = 8'h00;
    put(bytes, 0, 4, 64'(PAGE_MAGIC));
    put(bytes, 4, 2, 64'(PAGE_FORMAT_VERSION));
    put(bytes, 6, 2, 64'h0002);
    put(bytes, 8, 4, 64'(pages_in_run));
    put(bytes, 12, 4, 64'(recording));
    put(bytes, 16, 2, 64'hFFFF);
    put(bytes, 18, 2, 64'd64);
    put(bytes, 24, 8, 64'(records));
    put(bytes, 60, 4, 64'(crc32(bytes, 60) ^ 32'(corrupt_crc)));
  endfunction

  function automatic void load_slot(input int slot, input bit [7:0] bytes []);
    for (int i = 0; i < PAGE_BYTES; i++)
      ring.write_byte(slot * PAGE_BYTES + i, bytes[i]);
  endfunction

  function automatic void expected_of(input bit [7:0] bytes [], output bit [7:0] expected []);
    expected = new[PAGE_BYTES](bytes);
    if (corrupt_expected)
      expected[5000] ^= 8'h10;
  endfunction

  // Data bytes of the flash page against the expected page, codeword by codeword; columns from 17,056 on are
  // never written and must read FFh
  function automatic int flash_mismatches(input int lun, input int block, input int page, input bit [7:0] bytes []);
    bit [7:0] expected [];
    int       count;
    expected_of(bytes, expected);
    count = 0;
    for (int c = 0; c < SECTORS_PER_PAGE; c++)
      for (int i = 0; i < SECTOR_BYTES; i++)
        if (target.peek(lun, block, page, c * CODEWORD_BYTES + i) != expected[c * SECTOR_BYTES + i])
          count++;
    for (int i = FLASH_PAGE_USED; i < FLASH_PAGE_TOTAL; i++)
      if (target.peek(lun, block, page, i) != 8'hFF)
        count++;
    if (target.page_state(lun, block, page) != "programmed")
      count++;
    return count;
  endfunction

  function automatic int ring_mismatches(input int slot, input bit [7:0] bytes []);
    bit [7:0] expected [];
    int       count;
    expected_of(bytes, expected);
    count = 0;
    for (int i = 0; i < PAGE_BYTES; i++)
      if (ring.read_byte(slot * PAGE_BYTES + i) != expected[i])
        count++;
    return count;
  endfunction

  // Bus sequences of the target, from its sequence log. Each operation adds the non-poll entries it expects, by
  // LUN (-1 for RESET and SET FEATURES), and the polls it allows; check_bus compares the new entries in order per
  // LUN, which leaves the interleave of LUNs free.
  string expected_entries [$];
  int    expected_luns [$];
  string allowed_polls [$];
  int    log_position;

  function automatic string row_text(input int lun, input int block, input int page);
    return $sformatf("a%02h a%02h a%02h", 8'(page), 8'(block), {3'b000, 2'(lun), 3'(block >> 8)});
  endfunction

  function automatic void expect_bus(input int lun, input string text);
    expected_entries.push_back(text);
    expected_luns.push_back(lun);
  endfunction

  function automatic void allow_poll(input int lun, input int block, input int page);
    allowed_polls.push_back({"78h ", row_text(lun, block, page), " r*1"});
  endfunction

  function automatic void expect_reset_sequence();
    expect_bus(-1, "ffh");
    expect_bus(-1, "efh a01 d05 d00 d00 d00");
  endfunction

  function automatic void expect_program(input int lun, input int block, input int page, input bit [7:0] confirm);
    expect_bus(lun, $sformatf("80h a00 a00 %s d*%0d %02hh", row_text(lun, block, page),
                              corrupt_sequence ? FLASH_PAGE_USED - 1 : FLASH_PAGE_USED, confirm));
    allow_poll(lun, block, page);
  endfunction

  function automatic void expect_program_pair(input int lun, input int block, input int page);
    expect_program(lun, block, page, 8'h11);
    expect_program(lun, block + 1, page, 8'h10);
  endfunction

  function automatic void expect_erase(input int lun, input int block, input int page);
    expect_bus(lun, $sformatf("60h %s 60h %s d0h", row_text(lun, block, page), row_text(lun, block + 1, page)));
    allow_poll(lun, block, page);
    allow_poll(lun, block + 1, page);
  endfunction

  function automatic void expect_read(input int lun, input int block, input int page);
    expect_bus(lun, $sformatf("00h a00 a00 %s 30h", row_text(lun, block, page)));
    expect_bus(lun, $sformatf("06h a00 a00 %s e0h r*%0d", row_text(lun, block, page), FLASH_PAGE_USED));
    allow_poll(lun, block, page);
  endfunction

  function automatic bit is_allowed_poll(input string entry);
    foreach (allowed_polls[i])
      if (allowed_polls[i] == entry)
        return 1'b1;
    return 1'b0;
  endfunction

  // Compare the log from log_position on with the expected entries, then start afresh
  function automatic bit check_bus(input string name);
    bit ok;
    ok = 1'b1;
    target.close_sequence();
    for (int lun = -1; lun < LUNS; lun++) begin
      string seen [$];
      string wanted [$];
      for (int i = log_position; i < target.sequence_log.size(); i++)
        if (target.sequence_lun[i] == lun) begin
          if (target.sequence_log[i].substr(0, 2) == "78h") begin
            if (!is_allowed_poll(target.sequence_log[i])) begin
              mismatch($sformatf("%s: poll \"%s\" on LUN %0d", name, target.sequence_log[i], lun));
              ok = 1'b0;
            end
          end else begin
            seen.push_back(target.sequence_log[i]);
          end
        end
      foreach (expected_entries[i])
        if (expected_luns[i] == lun)
          wanted.push_back(expected_entries[i]);
      for (int i = 0; i < seen.size() || i < wanted.size(); i++)
        if (i >= seen.size() || i >= wanted.size() || seen[i] != wanted[i]) begin
          mismatch($sformatf("%s: LUN %0d bus sequence %0d is \"%s\", expected \"%s\"", name, lun, i,
                         i < seen.size() ? seen[i] : "nothing", i < wanted.size() ? wanted[i] : "nothing"));
          ok = 1'b0;
        end
    end
    log_position = target.sequence_log.size();
    expected_entries.delete();
    expected_luns.delete();
    allowed_polls.delete();
    return ok;
  endfunction

  // Skip the log up to the first RESET (FFh) after mark, so that a sequence cut short by a reset is not compared.
  // Call it only while the bus is idle, because it closes the open entry.
  function automatic void skip_to_reset(input int mark);
    target.close_sequence();
    for (int i = mark; i < target.sequence_log.size(); i++)
      if (target.sequence_log[i] == "ffh") begin
        log_position = i;
        break;
      end
    expected_entries.delete();
    expected_luns.delete();
    allowed_polls.delete();
  endfunction

  // Assert a reset alone. The strobes rise and DQ is released at once, so the target can see a short WE# or RE#
  // pulse and DQ changing early after it; violations of the model in the first 20 ns are counted apart.
  int reset_violations;
  int reset_mark;

  task automatic assert_reset(input bit ecc, input bit onfi, input bit sys = 1'b0);
    int errors_before;
    reset_mark = target.sequence_log.size();
    errors_before = target.errors();
    if (ecc)
      ecc_rst = 1'b1;
    if (onfi)
      onfi_rst = 1'b1;
    if (sys)
      sys_rst = 1'b1;
    #20;
    reset_violations += target.errors() - errors_before;
    if (target.errors() != errors_before)
      $display("%0.1f ns: note: %0d violations of the target model as the reset cut a bus cycle short", $realtime,
               target.errors() - errors_before);
  endtask

  // Completions
  channel_done_t completions [$];

  bit trace;

  initial trace = $test$plusargs("flash_tb_trace");

  always @(posedge sys_clk) begin
    if (!sys_rst && done_valid && done_ready) begin
      completions.push_back(done);
      if (trace)
        $display("%0.1f ns: completion %s attempt %0d page %0d row %0d/%0d/%0d failed %b uncorrectable %04h corrected %0d",
                 $realtime, done.op.name(), done.attempt, done.page_number, done.row.lun, done.row.block, done.row.page,
                 done.failed, done.uncorrectable, done.corrected);
    end
    if (!sys_rst && command_valid && command_ready && trace)
      $display("%0.1f ns: command %s attempt %0d page %0d row %0d/%0d/%0d slots %0d %0d", $realtime, command.op.name(),
               command.attempt, command.page_number, command.row.lun, command.row.block, command.row.page, command.slot,
               command.slot_pair);
    done_ready <= ($urandom % 100) < 80;
  end

  // Ring read requests, to show that an index page reads nothing from the ring
  int ring_read_requests;

  initial ring_read_requests = 0;

  always @(posedge sys_clk)
    if (!sys_rst && ring_request_valid && ring_request_ready && !ring_request_write)
      ring_read_requests++;

  // Offer one command and wait until it is taken. Inputs change 1 ns after a rising edge and the handshake is
  // sampled at the falling edge, away from the edge at which the channel takes the command.
  task automatic issue(input channel_command_t next);
    @(posedge sys_clk);
    #1;
    command       = next;
    command_valid = 1'b1;
    do
      @(negedge sys_clk);
    while (!command_ready);
    @(posedge sys_clk);
    #1;
    command_valid = 1'b0;
  endtask

  task automatic wait_completions(input int count, input real limit, output bit ok);
    real start;
    start = $realtime;
    while (completions.size() < count && $realtime - start < limit)
      @(posedge sys_clk);
    ok = completions.size() >= count;
    if (!ok) begin
      fail($sformatf("%0d of %0d completions after %0.0f us", completions.size(), count, limit / 1000.0));
      stuck = 1'b1;
    end
  endtask

  // Wait for count completions of one operation and attempt, which may come among older ones
  task automatic wait_for(input channel_op_t op, input int attempt, input int count, input real limit,
                          output bit ok, output int first);
    real start;
    int  seen;
    start = $realtime;
    ok    = 1'b0;
    first = -1;
    while ($realtime - start < limit) begin
      seen  = 0;
      first = -1;
      foreach (completions[i])
        if (completions[i].op == op && completions[i].attempt == 4'(attempt)) begin
          if (seen == 0)
            first = i;
          seen++;
        end
      if (seen >= count) begin
        ok = 1'b1;
        break;
      end
      @(posedge sys_clk);
    end
    if (!ok) begin
      fail($sformatf("no %0d completions of %s attempt %0d after %0.0f us", count, op.name(), attempt,
                     limit / 1000.0));
      stuck = 1'b1;
    end
  endtask

  function automatic channel_command_t make_command(input channel_op_t op, input int attempt, input int lun,
                                                    input int block, input int page, input int number);
    channel_command_t next;
    next               = '0;
    next.op            = op;
    next.attempt       = 4'(attempt);
    next.row.lun       = 2'(lun);
    next.row.block     = 11'(block);
    next.row.page      = 8'(page);
    next.page_number   = 32'(number);
    next.slot          = SLOT_BITS'(number % RING_PAGES);
    next.slot_pair     = SLOT_BITS'((number + 8) % RING_PAGES);
    next.recording     = 32'h5EC0_0000 | 32'(number);
    next.index_records = 32'hFFFF_FFFF;
    return next;
  endfunction

  function automatic bit done_is(input channel_done_t entry, input channel_op_t op, input int attempt,
                                 input int number, input int lun, input int block, input int page, input bit failed);
    bit ok;
    ok = entry.op == op && entry.attempt == 4'(attempt) && entry.page_number == 32'(number) &&
         entry.row.lun == 2'(lun) && entry.row.block == 11'(block) && entry.row.page == 8'(page) &&
         entry.failed == failed;
    if (op != OP_READ)
      ok = ok && entry.uncorrectable == '0 && entry.corrected == '0;
    if (!ok)
      mismatch($sformatf("completion %s attempt %0d page %0d row %0d/%0d/%0d failed %b, expected %s attempt %0d page %0d row %0d/%0d/%0d failed %b",
                     entry.op.name(), entry.attempt, entry.page_number, entry.row.lun, entry.row.block, entry.row.page,
                     entry.failed, op.name(), attempt, number, lun, block, page, failed));
    return ok;
  endfunction

  // Operations as the manager issues them
  task automatic erase_pair(input int lun, input int block, output bit ok);
    channel_command_t next;
    int               first;
    completions.delete();
    next = make_command(OP_ERASE_PAIR, 1, lun, block, 0, 0);
    issue(next);
    expect_erase(lun, block, 0);
    wait_for(OP_ERASE_PAIR, 1, 1, 3.0e6, ok, first);
    ok = ok && !completions[first].failed && completions[first].row == next.row;
    completions.delete();
  endtask

  // Fill the slots of pages number and number + 8 and program them as a pair
  task automatic program_pair(input int attempt, input int lun, input int block, input int page, input int number,
                              output bit [7:0] page_bytes [], output bit [7:0] pair_bytes []);
    channel_command_t next;
    make_page(number, number, page_bytes);
    make_page(number + 8, number + 8, pair_bytes);
    load_slot(number % RING_PAGES, page_bytes);
    load_slot((number + 8) % RING_PAGES, pair_bytes);
    next = make_command(OP_PROGRAM_PAIR, attempt, lun, block, page, number);
    issue(next);
    expect_program_pair(lun, block, page);
  endtask

  task automatic read_page(input int lun, input int block, input int page, input int slot, input int number,
                           output bit ok);
    channel_command_t next;
    int               first;
    completions.delete();
    next      = make_command(OP_READ, 2, lun, block, page, number);
    next.slot = SLOT_BITS'(slot);
    issue(next);
    expect_read(lun, block, page);
    wait_for(OP_READ, 2, 1, 3.0e6, ok, first);
    repeat (4) @(posedge sys_clk);
    if (ok && first > 0)
      completions = completions[first:$];
    if (ok && !done_is(completions[0], OP_READ, 2, number, lun, block, page, 1'b0))
      ok = 1'b0;
  endtask

  // Reset checks: ready and valid of the manager and decoder ports low in reset, one channel_reset pulse per reset
  int     channel_resets;
  bit     channel_reset_last;

  initial begin
    channel_resets     = 0;
    channel_reset_last = 1'b0;
  end

  always @(posedge sys_clk) begin
    if (channel_reset) begin
      channel_resets++;
      if (channel_reset_last)
        fail("channel_reset high for more than one cycle");
    end
    channel_reset_last = channel_reset;
  end

  always @(posedge ecc_clk)
    if (ecc_rst && (decode_in_valid || decode_out_ready))
      fail("decode_in_valid or decode_out_ready high while ecc_clk is in reset");

  // A strobe in progress at a reset runs in full, and the bus is parked at most 130 ns after the reset asserts.
  // The target model checks the strobe and hold minimums.
  int onfi_reset_cycles;

  always @(posedge onfi_clk) begin
    onfi_reset_cycles = onfi_rst ? onfi_reset_cycles + 1 : 0;
    if (onfi_reset_cycles > 14 && (!onfi_ce_n || !onfi_we_n || !onfi_re_n))
      fail("ONFI bus not parked 130 ns after onfi_clk entered reset");
  end

  always @(posedge sys_clk)
    if (sys_rst && (command_ready || done_valid || ring_request_valid || ring_write_valid || ring_read_ready))
      fail("a manager or ring port is active while sys_clk is in reset");

  // LUNs busy at once
  int busy_now;
  int busy_most;

  always @(posedge onfi_clk) begin
    busy_now = 0;
    for (int l = 0; l < LUNS; l++)
      busy_now += int'(target.lun_is_busy(l));
    if (busy_now > busy_most)
      busy_most = busy_now;
  end

  // Send one codeword on channel 1 of the pool, from the cycle of the call on
  task automatic side_codeword(input bit [7:0] bytes [], output bit [7:0] decoded [], output bit uncorrectable,
                               output bit first_taken);
    int sent;
    int received;
    bit taken;
    decoded  = new[SECTOR_BYTES];
    sent     = 0;
    received = 0;
    side_in_valid  = 1'b1;
    side_in_data   = bytes[0];
    side_out_ready = 1'b1;
    while (received < SECTOR_BYTES) begin
      @(negedge ecc_clk);
      taken = side_in_valid && pool_in_ready[1];
      if (sent == 0 && received == 0)
        first_taken = taken;
      if (pool_out_valid[1] && side_out_ready) begin
        decoded[received] = pool_out_data;
        if (pool_out_last)
          uncorrectable = pool_out_uncorrectable;
        received++;
      end
      @(posedge ecc_clk);
      #0.1;
      if (taken) begin
        sent++;
        if (sent == CODEWORD_BYTES)
          side_in_valid = 1'b0;
        else
          side_in_data = bytes[sent];
      end
    end
    side_out_ready = 1'b0;
  endtask

  // Offer the command from before the channel comes up, and count the cycles from channel_reset to its acceptance
  task automatic issue_at_reset(input channel_command_t next, output int delay);
    delay         = -1;
    command       = next;
    command_valid = 1'b1;
    forever begin
      @(negedge sys_clk);
      if (delay >= 0)
        delay++;
      if (channel_reset)
        delay = 0;
      if (command_ready)
        break;
    end
    @(posedge sys_clk);
    #1;
    command_valid = 1'b0;
  endtask

  bit [7:0] page_bytes [];
  bit [7:0] pair_bytes [];
  bit [7:0] single_bytes [];
  bit [7:0] index_bytes [];
  bit [7:0] page_set [4][];
  bit [7:0] pair_set [4][];

  initial begin
    bit ok;
    bit bus_ok;
    int resets_before;
    int target_resets;
    passed           = 0;
    failed           = 0;
    errors           = 0;
    mismatches_shown = 0;
    reset_violations = 0;
    busy_most        = 0;
    stuck            = 1'b0;
    log_position     = 0;
    command_valid    = 1'b0;
    command          = '0;
    done_ready       = 1'b0;
    side_in_valid    = 1'b0;
    side_in_data     = '0;
    side_out_ready   = 1'b0;
    sys_rst          = 1'b1;
    ecc_rst          = 1'b1;
    onfi_rst         = 1'b1;
    target.set_stop_on_error(1'b0);
    target.log_sequences(1'b1);
    $display("ONFI board delays: %0.1f ns strobes, %0.1f ns signals, %0.1f ns back", target.strobe_delay,
             target.signal_delay, target.output_delay);

    // Reference CRC of the testbench on the standard check string
    begin
      bit [7:0] check [];
      check = new[9];
      foreach (check[i])
        check[i] = 8'("123456789" >> (8 * (8 - i)));
      result(crc32(check, 9) == 32'hCBF4_3926, $sformatf("testbench CRC-32 of \"123456789\" is %08h", crc32(check, 9)));
    end

    // Power-up: RESET and timing mode 5 before the first command
    #200;
    sys_rst  = 1'b0;
    #37;
    ecc_rst  = 1'b0;
    #53;
    onfi_rst = 1'b0;
    fork
      wait (target.timing_mode == 5);
      #300us;
    join_any
    disable fork;
    repeat (200) @(posedge sys_clk);
    result(target.timing_mode == 5 && target.reset_count >= 1 && target.errors() == 0,
           "power-up: RESET (FFh) and SET FEATURES timing mode 5 without a violation of the target model");
    expect_reset_sequence();
    bus_ok = check_bus("power-up");
    result(bus_ok, "power-up bus sequence: FFh, then EFh with feature address 01h and 05h 00h 00h 00h");
    end_if_stuck();

    // Erase, then a two-plane program of pages 16 and 24 from their ring slots
    erase_pair(0, 0, ok);
    bus_ok = check_bus("erase");
    result(ok && target.block_state(0, 0) == "good" && target.errors() == 0 && bus_ok,
           "two-plane erase of LUN 0 blocks 0 and 1: 60h, three row cycles, 60h, three row cycles, D0h");
    completions.delete();
    program_pair(5, 0, 0, 0, 16, page_bytes, pair_bytes);
    wait_completions(2, 4.0e6, ok);
    result(ok && done_is(completions[0], OP_PROGRAM_PAIR, 5, 16, 0, 0, 0, 1'b0) &&
           done_is(completions[1], OP_PROGRAM_PAIR, 5, 24, 0, 1, 0, 1'b0),
           "two-plane program: completions of pages 16 and 24, plane 0 first, with attempt and rows");
    result(flash_mismatches(0, 0, 0, page_bytes) == 0 && flash_mismatches(0, 1, 0, pair_bytes) == 0 &&
           target.errors() == 0, "two-plane program: both slots unchanged in the 16 codewords, rest of the page unwritten");
    bus_ok = check_bus("two-plane program");
    result(bus_ok,
           "two-plane program bus sequence: 80h, five address cycles, 17,056 data cycles, 11h, then the same with 10h");
    end_if_stuck();

    // Single-plane program of page 40
    make_page(40, 40, single_bytes);
    load_slot(40, single_bytes);
    completions.delete();
    begin
      channel_command_t next;
      next = make_command(OP_PROGRAM, 6, 0, 0, 1, 40);
      issue(next);
      expect_program(0, 0, 1, 8'h10);
      wait_completions(1, 3.0e6, ok);
      bus_ok = check_bus("program");
      result(ok && done_is(completions[0], OP_PROGRAM, 6, 40, 0, 0, 1, 1'b0) &&
             flash_mismatches(0, 0, 1, single_bytes) == 0 && target.errors() == 0 && bus_ok,
             "single-plane program of page 40: completion, flash contents and bus sequence");
    end
    end_if_stuck();

    // Read the three pages back into other slots
    read_page(0, 0, 0, 100, 16, ok);
    result(ok && completions[0].uncorrectable == '0 && completions[0].corrected == 0 &&
           ring_mismatches(100, page_bytes) == 0, "read of page 16: 16,384 bytes with header into the ring slot");
    read_page(0, 1, 0, 101, 24, ok);
    result(ok && completions[0].uncorrectable == '0 && ring_mismatches(101, pair_bytes) == 0,
           "read of page 24 from plane 1");
    read_page(0, 0, 1, 102, 40, ok);
    bus_ok = check_bus("read");
    result(ok && completions[0].uncorrectable == '0 && ring_mismatches(102, single_bytes) == 0 && bus_ok,
           "read of page 40, and the read bus sequences: 00h, five address cycles, 30h, then 06h, five, E0h, 17,056 RE#");
    end_if_stuck();

    // Bit errors corrected, then one sector beyond correction
    begin
      int corrected_before;
      int uncorrectable_before;
      corrected_before     = corrected_bits;
      uncorrectable_before = uncorrectable_sectors;
      target.set_codeword_errors(5);
      read_page(0, 0, 0, 103, 16, ok);
      result(ok && completions[0].uncorrectable == '0 && completions[0].corrected == 80 &&
             ring_mismatches(103, page_bytes) == 0 && corrected_bits - corrected_before == 80,
             $sformatf("5 bit errors in every codeword corrected (%0d bits reported)", completions[0].corrected));
      target.inject_read_errors(0, 0, 0, 3, 26);
      read_page(0, 0, 0, 104, 16, ok);
      begin
        bit [7:0] expected [];
        int       wrong;
        expected_of(page_bytes, expected);
        wrong = 0;
        for (int i = 0; i < PAGE_BYTES; i++)
          if ((i / SECTOR_BYTES) != 3 && ring.read_byte(104 * PAGE_BYTES + i) != expected[i])
            wrong++;
        result(ok && completions[0].uncorrectable == 16'h0008 && wrong == 0 &&
               uncorrectable_sectors - uncorrectable_before == 1,
               $sformatf("31 errors in codeword 3 flagged uncorrectable (mask %04h), the other sectors corrected",
                         completions[0].uncorrectable));
      end
      target.set_codeword_errors(0);
      if (!check_bus("reads with errors"))
        fail("bus sequences of the reads with errors above");
    end
    end_if_stuck();

    // Program failure on plane 0 of a pair
    erase_pair(1, 2, ok);
    target.inject_program_failure(1, 2, 0);
    completions.delete();
    begin
      int fails_before;
      fails_before = fails;
      program_pair(3, 1, 2, 0, 48, page_bytes, pair_bytes);
      wait_completions(2, 4.0e6, ok);
      repeat (4) @(posedge sys_clk);
      bus_ok = check_bus("failed program");
      result(ok && done_is(completions[0], OP_PROGRAM_PAIR, 3, 48, 1, 2, 0, 1'b1) &&
             done_is(completions[1], OP_PROGRAM_PAIR, 3, 56, 1, 3, 0, 1'b0) && fails - fails_before == 1 &&
             flash_mismatches(1, 3, 0, pair_bytes) == 0 && bus_ok,
             "program failure reported on plane 0 with its attempt and row, plane 1 programmed");
    end
    end_if_stuck();

    // Programs on all four LUNs interleaved on the bus. A pair takes 682 us of bus time, so tPROG is scaled to
    // 800 us here, or no two LUNs would ever be busy at once.
    erase_pair(2, 0, ok);
    erase_pair(3, 0, ok);
    if (!check_bus("erases"))
      fail("bus sequences of the erases above");
    target.set_time_scale(0.5);
    busy_most = 0;
    completions.delete();
    program_pair(7, 0, 0, 2, 64, page_set[0], pair_set[0]);
    program_pair(7, 1, 2, 1, 65, page_set[1], pair_set[1]);
    program_pair(7, 2, 0, 0, 66, page_set[2], pair_set[2]);
    program_pair(7, 3, 0, 0, 67, page_set[3], pair_set[3]);
    wait_completions(8, 8.0e6, ok);
    target.set_time_scale(0.01);
    begin
      bit data_ok;
      bit done_ok;
      int rows [4][3];
      rows = '{'{0, 0, 2}, '{1, 2, 1}, '{2, 0, 0}, '{3, 0, 0}};
      data_ok = 1'b1;
      done_ok = ok;
      for (int k = 0; k < 4; k++)
        if (flash_mismatches(rows[k][0], rows[k][1], rows[k][2], page_set[k]) != 0 ||
            flash_mismatches(rows[k][0], rows[k][1] + 1, rows[k][2], pair_set[k]) != 0)
          data_ok = 1'b0;

      // Each pair's two completions follow each other, plane 0 first
      for (int i = 0; i + 1 < completions.size() && i < 8; i += 2) begin
        int k;
        k = completions[i].page_number - 64;
        if (k < 0 || k > 3 || !done_is(completions[i], OP_PROGRAM_PAIR, 7, 64 + k, rows[k][0], rows[k][1], rows[k][2], 1'b0) ||
            !done_is(completions[i + 1], OP_PROGRAM_PAIR, 7, 72 + k, rows[k][0], rows[k][1] + 1, rows[k][2], 1'b0))
          done_ok = 1'b0;
      end
      bus_ok = check_bus("interleave");
      result(done_ok && data_ok && busy_most >= 2 && target.errors() == 0 && bus_ok,
             $sformatf("four pairs on four LUNs: up to %0d LUNs busy at once, completions, pages and bus sequences",
                       busy_most));
    end
    end_if_stuck();

    // Closing index page on plane 0, with its slot holding other data to show that the ring is not read
    erase_pair(1, 4, ok);
    if (!check_bus("erase"))
      fail("bus sequence of the erase above");
    begin
      channel_command_t next;
      int               requests_before;
      int               programs_before;
      make_page(9, 9, single_bytes);
      load_slot(200, single_bytes);
      load_slot(208, single_bytes);
      next               = make_command(OP_PROGRAM_INDEX, 4, 1, 4, 0, 0);
      next.page_number   = 32'd3021;
      next.recording     = 32'h0000_0017;
      next.index_records = 32'h0001_E240;
      next.slot          = SLOT_BITS'(200);
      next.slot_pair     = SLOT_BITS'(208);
      index_page(3021, 32'h0000_0017, 32'h0001_E240, index_bytes);
      requests_before = ring_read_requests;
      programs_before = programs;
      completions.delete();
      issue(next);
      expect_program(1, 4, 0, 8'h10);
      wait_completions(1, 3.0e6, ok);
      #20us;
      result(ok && completions.size() == 1 && done_is(completions[0], OP_PROGRAM_INDEX, 4, 3021, 1, 4, 0, 1'b0) &&
             programs - programs_before == 1,
             "index page: one completion with op OP_PROGRAM_INDEX, the command's page_number, attempt and row, counted");
      result(flash_mismatches(1, 4, 0, index_bytes) == 0 && target.page_state(1, 5, 0) == "erased" &&
             ring_read_requests == requests_before,
             $sformatf("index page: header of the closing index with its CRC and a zero data area, %0d ring reads",
                       ring_read_requests - requests_before));
      bus_ok = check_bus("index page");
      result(bus_ok, "index page bus sequence: a single-plane program, 80h ... 10h, without 11h");
    end
    end_if_stuck();
    read_page(1, 4, 0, 105, 3021, ok);
    bus_ok = check_bus("read");
    result(ok && completions[0].uncorrectable == '0 && ring_mismatches(105, index_bytes) == 0 && bus_ok,
           "index page read back into a ring slot");
    end_if_stuck();

    // Index page on plane 1, record count with its top bit set, then one whose program fails
    begin
      channel_command_t next;
      int               fails_before;
      next               = make_command(OP_PROGRAM_INDEX, 12, 1, 5, 1, 0);
      next.page_number   = 32'h0001_0000;
      next.recording     = 32'hA5C3_0102;
      next.index_records = 32'h8000_0001;
      index_page(32'h0001_0000, 32'hA5C3_0102, 32'h8000_0001, index_bytes);
      completions.delete();
      issue(next);
      expect_program(1, 5, 1, 8'h10);
      wait_completions(1, 3.0e6, ok);
      bus_ok = check_bus("index page on plane 1");
      result(ok && done_is(completions[0], OP_PROGRAM_INDEX, 12, 32'h0001_0000, 1, 5, 1, 1'b0) &&
             flash_mismatches(1, 5, 1, index_bytes) == 0 && bus_ok,
             "index page on plane 1: 65,536 pages, 2,147,483,649 records in a zero-extended field");
      target.inject_program_failure(1, 4, 2);
      next      = make_command(OP_PROGRAM_INDEX, 13, 1, 4, 2, 0);
      next.page_number = 32'd7;
      fails_before     = fails;
      completions.delete();
      issue(next);
      expect_program(1, 4, 2, 8'h10);
      wait_completions(1, 3.0e6, ok);
      repeat (4) @(posedge sys_clk);
      bus_ok = check_bus("failed index page");
      result(ok && done_is(completions[0], OP_PROGRAM_INDEX, 13, 7, 1, 4, 2, 1'b1) && fails - fails_before == 1 &&
             bus_ok, "index page program failure reported with op OP_PROGRAM_INDEX, attempt and row, counted");
    end
    end_if_stuck();

    // Erase of a programmed block pair
    erase_pair(0, 0, ok);
    bus_ok = check_bus("erase");
    result(ok && target.page_state(0, 0, 0) == "erased" && target.page_state(0, 1, 2) == "erased" &&
           bus_ok, "erase of a programmed block pair");
    end_if_stuck();

    // RESET LUN to an idle LUN
    begin
      channel_command_t next;
      next = make_command(OP_RESET_LUN, 14, 2, 0, 0, 0);
      completions.delete();
      issue(next);
      expect_bus(2, {"fah ", row_text(2, 0, 0)});
      allow_poll(2, 0, 0);
      #20us;
      bus_ok = check_bus("RESET LUN");
      result(bus_ok, "OP_RESET_LUN bus sequence: FAh and the three row cycles of the command's row");
      completions.delete();
    end
    end_if_stuck();

    // A reset of ecc_clk alone while a pair is on its way to the flash
    erase_pair(2, 2, ok);
    erase_pair(3, 2, ok);
    if (!check_bus("erases"))
      fail("bus sequences of the erases above");
    resets_before = channel_resets;
    target_resets = target.reset_count;
    completions.delete();
    program_pair(8, 2, 2, 0, 80, page_bytes, pair_bytes);
    #150us;
    @(posedge ecc_clk);
    #1;
    assert_reset(1'b1, 1'b0);
    repeat (20) @(posedge ecc_clk);
    #1;
    ecc_rst = 1'b0;

    // A codeword on the pool's other channel and the reissued pair, both offered in the first cycle after the reset
    begin
      bit [7:0] codeword [];
      bit [7:0] decoded [];
      bit       uncorrectable;
      bit       decoded_ok;
      bit       first_taken;
      int       delay;
      codeword = new[CODEWORD_BYTES];
      for (int i = 0; i < CODEWORD_BYTES; i++)
        codeword[i] = target.peek(1, 3, 0, CODEWORD_BYTES + i);
      codeword[17] ^= 8'h21;
      fork
        side_codeword(codeword, decoded, uncorrectable, first_taken);
        issue_at_reset(make_command(OP_PROGRAM_PAIR, 9, 3, 2, 0, 80), delay);
      join
      decoded_ok = !uncorrectable && first_taken;
      codeword[17] ^= 8'h21;
      for (int i = 0; i < SECTOR_BYTES; i++)
        if (decoded[i] != codeword[i])
          decoded_ok = 1'b0;
      result(decoded_ok, "decoder pool: a codeword offered in the first ecc_clk cycle after reset is taken and corrected");
      repeat (100) @(posedge sys_clk);
      result(channel_resets == resets_before + 1 && target.reset_count > target_resets && delay == 1,
             $sformatf("ecc_clk reset: one channel_reset pulse, RESET (FFh), command taken %0d cycles after the pulse",
                       delay));
    end
    begin
      int first;
      wait_for(OP_PROGRAM_PAIR, 9, 2, 4.0e6, ok, first);
      skip_to_reset(reset_mark);
      expect_reset_sequence();
      expect_program_pair(3, 2, 0);
      bus_ok = check_bus("after the ecc_clk reset");
      result(ok && done_is(completions[first], OP_PROGRAM_PAIR, 9, 80, 3, 2, 0, 1'b0) &&
             done_is(completions[first + 1], OP_PROGRAM_PAIR, 9, 88, 3, 3, 0, 1'b0) &&
             flash_mismatches(3, 2, 0, page_bytes) == 0 && flash_mismatches(3, 3, 0, pair_bytes) == 0 &&
             target.errors() == reset_violations && bus_ok,
             "after the ecc_clk reset: FFh, SET FEATURES, and the pair reissued to a fresh row programs correctly");
    end
    end_if_stuck();

    // A reset of onfi_clk alone during the program time of a pair
    erase_pair(2, 4, ok);
    erase_pair(1, 6, ok);
    if (!check_bus("erases"))
      fail("bus sequences of the erases above");
    resets_before = channel_resets;
    target_resets = target.reset_count;
    completions.delete();
    program_pair(10, 2, 4, 0, 96, page_bytes, pair_bytes);
    while (target.lun_operation(2) != "program")
      @(posedge onfi_clk);
    #5us;
    @(posedge onfi_clk);
    #1;
    assert_reset(1'b0, 1'b1);
    repeat (20) @(posedge onfi_clk);
    #1;
    onfi_rst = 1'b0;
    begin
      int delay;
      issue_at_reset(make_command(OP_PROGRAM_PAIR, 11, 1, 6, 0, 96), delay);
      repeat (100) @(posedge sys_clk);
      result(channel_resets == resets_before + 1 && target.reset_count > target_resets &&
             target.page_state(2, 4, 0) == "undefined" && delay == 1,
             $sformatf("onfi_clk reset in tPROG: RESET (FFh) aborts the program, one channel_reset pulse, command taken %0d cycles after it",
                       delay));
    end
    begin
      int first;
      wait_for(OP_PROGRAM_PAIR, 11, 2, 4.0e6, ok, first);
      skip_to_reset(reset_mark);
      expect_reset_sequence();
      expect_program_pair(1, 6, 0);
      bus_ok = check_bus("after the onfi_clk reset");
      result(ok && done_is(completions[first], OP_PROGRAM_PAIR, 11, 96, 1, 6, 0, 1'b0) &&
             flash_mismatches(1, 6, 0, page_bytes) == 0 && flash_mismatches(1, 7, 0, pair_bytes) == 0 &&
             bus_ok,
             "after the onfi_clk reset: FFh, SET FEATURES, and the next pair programs correctly");
    end
    end_if_stuck();
    read_page(1, 7, 0, 106, 104, ok);
    bus_ok = check_bus("read");
    result(ok && ring_mismatches(106, pair_bytes) == 0 && bus_ok,
           "after the onfi_clk reset a read returns the page");
    end_if_stuck();

    // A reset of sys_clk alone while a pair streams to the flash, and the reissued pair offered in the first cycle
    // after it. The manager is reset as well, so no channel_reset pulse follows.
    erase_pair(0, 2, ok);
    erase_pair(3, 4, ok);
    if (!check_bus("erases"))
      fail("bus sequences of the erases above");
    resets_before = channel_resets;
    target_resets = target.reset_count;
    completions.delete();
    program_pair(15, 0, 2, 0, 112, page_bytes, pair_bytes);
    #100us;
    @(posedge sys_clk);
    #1;
    assert_reset(1'b0, 1'b0, 1'b1);
    repeat (20) @(posedge sys_clk);
    #1;
    sys_rst = 1'b0;
    begin
      int cycles;
      int first;
      command       = make_command(OP_PROGRAM_PAIR, 0, 3, 4, 0, 112);
      command_valid = 1'b1;
      cycles        = 0;
      forever begin
        @(negedge sys_clk);
        cycles++;
        if (command_ready || cycles == 5000)
          break;
      end
      @(posedge sys_clk);
      #1;
      command_valid = 1'b0;
      wait_for(OP_PROGRAM_PAIR, 0, 2, 4.0e6, ok, first);
      result(ok && cycles < 5000 && channel_resets == resets_before && target.reset_count > target_resets,
             $sformatf("sys_clk reset: no channel_reset pulse, RESET (FFh), command offered from the first cycle after the reset taken in cycle %0d",
                       cycles));
      skip_to_reset(reset_mark);
      expect_reset_sequence();
      expect_program_pair(3, 4, 0);
      bus_ok = check_bus("after the sys_clk reset");
      result(ok && done_is(completions[first], OP_PROGRAM_PAIR, 0, 112, 3, 4, 0, 1'b0) &&
             done_is(completions[first + 1], OP_PROGRAM_PAIR, 0, 120, 3, 5, 0, 1'b0) && completions.size() == 2 &&
             flash_mismatches(3, 4, 0, page_bytes) == 0 && flash_mismatches(3, 5, 0, pair_bytes) == 0 &&
             target.page_state(0, 2, 0) == "erased" && bus_ok,
             "after the sys_clk reset: FFh, SET FEATURES, the cut pair never programmed, the reissued pair programs correctly");
    end

    result(target.errors() == reset_violations && errors == 0 && ring.errors == 0,
           $sformatf("timing and sequence checks of the target model: %0d violations (%0d as a reset cut a cycle short), %0d testbench errors, %0d ring errors",
                     target.errors(), reset_violations, errors, ring.errors));
    target.print_report();
    if (passed + failed != CHECKS)
      $display("%0.1f ns: note: %0d checks ran, the test counts %0d", $realtime, passed + failed, CHECKS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "flash channel test failed");
    $finish;
  end

  // Give up on a hang
  initial begin
    #60ms;
    $display("%0.1f ns: time-out", $realtime);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "flash channel test timed out");
  end

endmodule
