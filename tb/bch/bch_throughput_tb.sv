// BCH decoder throughput testbench

// Scoreboard state is updated with blocking assignments in the clocked processes on purpose.
/* verilator lint_off BLKSEQ */

module bch_throughput_tb;

  import bch_tb_pkg::*;

  localparam int TAG_WIDTH = 4;

  logic                        clk = 1'b0;
  logic                        rst = 1'b1;
  logic                        in_valid = 1'b0;
  logic                        in_ready;
  logic [7:0]                  in_data = '0;
  logic [TAG_WIDTH-1:0]        in_tag = '0;
  logic                        out_valid;
  logic                        out_ready = 1'b1;
  logic [7:0]                  out_data;
  logic                        out_last;
  logic [TAG_WIDTH-1:0]        out_tag;
  logic                        out_uncorrectable;
  logic [5:0]                  out_error_count;
  logic                        trace_syndrome_valid;
  logic [SYNDROMES*14-1:0]     trace_syndrome;
  logic                        trace_locator_valid;
  logic [LOCATOR_TERMS*14-1:0] trace_locator;
  logic [TAG_WIDTH-1:0]        trace_tag;

  bch_decoder #(.TAG_WIDTH(TAG_WIDTH)) dut (.*);

  // ecc_clk, 90 MHz
  always #5.556 clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  Sector  send_queue [$];
  Sector  output_queue [$];
  Sector  current;
  int     send_index = 0;
  int     out_index = 0;
  int     sectors_out = 0;
  longint input_starts [$];
  longint output_ends [$];
  string  first_problem = "";
  int     problems = 0;

  function automatic void note_problem(string text);
    if (problems == 0)
      first_problem = text;
    problems++;
  endfunction

  // Offer codeword bytes back to back, holding each until it is taken
  always @(posedge clk) begin
    if (!rst && in_valid && in_ready) begin
      if (send_index == 0) begin
        output_queue.push_back(current);
        input_starts.push_back(cycle);
      end
      send_index++;
      if (send_index == CODEWORD_BYTES) begin
        current = null;
        send_index = 0;
      end
    end

    if (current == null && send_queue.size() > 0) begin
      current = send_queue.pop_front();
      send_index = 0;
    end

    if (current != null) begin
      in_valid <= 1'b1;
      in_data  <= current.codeword[send_index];
      in_tag   <= current.tag[TAG_WIDTH-1:0];
    end else begin
      in_valid <= 1'b0;
    end
  end

  // Compare every corrected sector with the data that was encoded
  always @(posedge clk) begin
    if (!rst && out_valid && out_ready) begin
      if (output_queue.size() == 0) begin
        check(0, $sformatf("output byte 0x%02x with no codeword outstanding (cycle %0d)", out_data, cycle));
      end else begin
        automatic Sector s = output_queue[0];
        if (out_data !== s.data[out_index])
          note_problem($sformatf("data byte %0d is 0x%02x, encoded 0x%02x", out_index, out_data, s.data[out_index]));
        if (out_data !== s.expected_data[out_index])
          note_problem($sformatf("data byte %0d is 0x%02x, model 0x%02x", out_index, out_data,
                                 s.expected_data[out_index]));
        if (out_tag !== s.tag[TAG_WIDTH-1:0])
          note_problem($sformatf("out_tag %0d at byte %0d, expected %0d", out_tag, out_index, s.tag[TAG_WIDTH-1:0]));
        if (out_last !== (out_index == DATA_BYTES - 1))
          note_problem($sformatf("out_last is %b at byte %0d", out_last, out_index));
        if (out_index == DATA_BYTES - 1) begin
          if (out_uncorrectable !== 1'b0)
            note_problem("flagged uncorrectable");
          if (out_error_count !== 6'(s.errors))
            note_problem($sformatf("out_error_count is %0d, expected %0d", out_error_count, s.errors));
          check(problems == 0, $sformatf("%s corrected: %s%s", s.label(), first_problem,
                                         problems > 1 ? $sformatf(" (%0d mismatches)", problems) : ""));
          problems = 0;
          output_queue.pop_front();
          output_ends.push_back(cycle);
          sectors_out++;
          out_index = 0;
        end else begin
          out_index++;
        end
      end
    end
  end

  int codewords = 64;
  int cycle_limit = CYCLE_LIMIT;
  int warmup = 16;
  int base_seed = 1;

  initial begin
    longint interval;
    longint output_max = 0;
    longint output_min = 0;
    longint input_max = 0;
    real    output_mean = 0.0;
    real    input_mean = 0.0;
    int     intervals;
    longint limit;

    void'($value$plusargs("codewords=%d", codewords));
    void'($value$plusargs("warmup=%d", warmup));
    void'($value$plusargs("seed=%d", base_seed));
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
    void'($urandom(base_seed));
    passed = 0;
    failed = 0;
    $display("bch_throughput_tb: seed %0d, %0d codewords with 24 errors each, steady state from codeword %0d",
             base_seed, codewords, warmup);

    // Build every sector first, so the model never stalls the input
    for (int i = 0; i < codewords; i++) begin
      automatic Sector s = new("throughput", i, "random", "random 24", base_seed * 100003 + i);
      s.tag = 8'(i);
      check(s.errors == 24 && !s.uncorrectable && s.error_count == 24,
            $sformatf("%s: the model gives %0d errors, %0d corrected, flag %b", s.label(), s.errors, s.error_count,
                      s.uncorrectable));
      send_queue.push_back(s);
    end
    if ($test$plusargs("corrupt_expected")) begin
      send_queue[codewords / 2].data[517] ^= 8'h10;
      send_queue[codewords / 2].expected_data[517] ^= 8'h10;
      $display("corrupting the expected data of %s on purpose", send_queue[codewords / 2].label());
    end
    $display("sectors built, %0d passed, %0d failed", passed, failed);
    $fflush();

    // Release reset just after an edge
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;

    // Wait for every sector, then stop at a bound well above the limit
    limit = longint'(codewords + 4) * 4 * CYCLE_LIMIT;
    if (cycle_limit != CYCLE_LIMIT)
      $display("limit set to %0d cycles per codeword on purpose", cycle_limit);
    while (sectors_out < codewords && cycle < limit) begin
      @(posedge clk);
      if (cycle % 20000 == 0) begin
        $display("cycle %0d: %0d of %0d sectors out", cycle, sectors_out, codewords);
        $fflush();
      end
    end
    check(sectors_out == codewords, $sformatf("%0d of %0d sectors out after %0d cycles", sectors_out, codewords, cycle));

    // Steady state between successive last bytes
    intervals = 0;
    for (int i = warmup + 1; i < output_ends.size(); i++) begin
      interval = output_ends[i] - output_ends[i - 1];
      if (intervals == 0 || interval > output_max)
        output_max = interval;
      if (intervals == 0 || interval < output_min)
        output_min = interval;
      if (input_starts[i] - input_starts[i - 1] > input_max)
        input_max = input_starts[i] - input_starts[i - 1];
      intervals++;
    end
    if (intervals > 0) begin
      output_mean = real'(output_ends[output_ends.size() - 1] - output_ends[warmup]) / intervals;
      input_mean = real'(input_starts[warmup + intervals] - input_starts[warmup]) / intervals;
    end
    $display("ecc_clk cycles per codeword from codeword %0d on: output mean %0.1f, min %0d, max %0d; input mean %0.1f, max %0d (limit %0d)",
             warmup, output_mean, output_min, output_max, input_mean, input_max, cycle_limit);
    if (output_ends.size() > 0 && input_starts.size() > 0)
      $display("first codeword in %0d cycles from its first byte to its last corrected byte", output_ends[0]
               - input_starts[0]);
    check(intervals >= 32, $sformatf("only %0d steady-state intervals measured", intervals));
    check(intervals > 0 && output_max <= longint'(cycle_limit),
          $sformatf("steady state: at most %0d cycles per codeword, measured up to %0d", cycle_limit, output_max));
    check(intervals > 0 && output_mean <= real'(cycle_limit),
          $sformatf("steady state: mean %0.1f cycles per codeword, limit %0d", output_mean, cycle_limit));
    check(intervals > 0 && input_max <= longint'(cycle_limit),
          $sformatf("input side: up to %0d cycles between codewords, limit %0d", input_max, cycle_limit));
    bch_tb_finish(passed, failed);
    $finish;
  end

endmodule
