// SDRAM write buffers of both devices

module sdram_write_buffer #(
  parameter int               LANES        = 11,
  parameter logic [LANES-1:0] DOUBLE_SLOTS = '0
) (
  input  logic                          clk,
  input  logic                          rst,

  // Words from the ring ports as {device, slot, index, data}. Each push is counted here, and each popped word is
  // shown by its ring port in the cycle after the pop is reported back, while every other ring port shows zero.
  input  logic [LANES-1:0]              word_push,
  output logic [LANES-1:0]              word_popped,
  input  logic [LANES-1:0][39:0]        popped_word,

  // Arbiter view, per device
  output logic [1:0][LANES-1:0]         burst_ready,
  input  logic [1:0]                    grant,
  input  logic [1:0][$clog2(LANES)-1:0] grant_lane,

  // Fetch by each controller, data two cycles later
  input  logic [1:0]                    fetch,
  input  logic [1:0][$clog2(LANES)-1:0] fetch_lane,
  input  logic [1:0][5:0]               fetch_index,
  output logic [1:0][31:0]              fetch_data
);

  localparam int LW     = $clog2(LANES);
  localparam int BLOCKS = LANES + $countones(DOUBLE_SLOTS);
  localparam int BW     = $clog2(BLOCKS);

  // Place the first slot of lane l in block l and the second slots of the double-slot lanes after the last lane
  function automatic logic [BW-1:0] block(input logic [LW-1:0] lane, input logic slot);
    logic [BW-1:0] second;
    second = BW'(LANES);
    for (int l = 0; l < LANES; l++)
      if (DOUBLE_SLOTS[l] && LW'(l) < lane)
        second = second + 1'b1;
    return slot ? second : BW'(lane);
  endfunction

  // Count the words waiting in each ring port, so that the pick loop stays within this module
  logic [LANES-1:0][2:0] waiting;
  logic [LANES-1:0]      word_pop;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      waiting <= '0;
    else
      for (int l = 0; l < LANES; l++)
        waiting[l] <= waiting[l] + 3'(word_push[l]) - 3'(word_pop[l]);
  end

  // Pick one word per cycle from all ring ports
  logic [LANES-1:0] word_valid;

  for (genvar l = 0; l < LANES; l++) begin : lane_valid
    assign word_valid[l] = waiting[l] != '0;
  end

  sdram_round_robin #(.WIDTH(LANES)) picker (
    .clk(clk),
    .rst(rst),
    .request(word_valid),
    .grant(word_pop)
  );

  // Select the popped word two cycles later with the registered one-hot pop, so that the data path starts at
  // flip-flops and the round-robin logic stays out of its cone. Every ring port but the popped one shows zero.
  logic [LANES-1:0] word_shown;
  logic [39:0]      picked;
  logic [LW-1:0]    picked_lane;

  always_comb begin
    picked      = '0;
    picked_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      picked      |= popped_word[l];
      picked_lane |= LW'(l) & {LW{word_shown[l]}};
    end
  end

  // Register the picked word for the RAM write of its device
  logic [1:0]    store;
  logic [LW-1:0] store_lane;
  logic [38:0]   store_word;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_popped <= '0;
      word_shown  <= '0;
      store       <= '0;
      store_lane  <= '0;
      store_word  <= '0;
    end else begin
      word_popped <= word_pop;
      word_shown  <= word_popped;
      store       <= {(|word_shown) && picked[39], (|word_shown) && !picked[39]};
      if (|word_shown) begin
        store_lane <= picked_lane;
        store_word <= picked[38:0];
      end
    end
  end

  for (genvar d = 0; d < 2; d++) begin : device
    // Per-lane bursts filled and granted, and the slot to fetch next
    logic [LANES-1:0][1:0] filled;
    logic [LANES-1:0][1:0] granted;
    logic [LANES-1:0]      fetch_slot;

    // A one-slot lane has at most one burst filled and not granted, so the low bits decide
    for (genvar l = 0; l < LANES; l++) begin : lane_state
      if (DOUBLE_SLOTS[l]) begin : double_ready
        assign burst_ready[d][l] = filled[l] != granted[l];
      end else begin : single_ready
        assign burst_ready[d][l] = filled[l][0] != granted[l][0];
      end
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        filled     <= '0;
        granted    <= '0;
        fetch_slot <= '0;
      end else begin
        if (store[d] && store_word[37:32] == 6'd63)
          filled[store_lane] <= filled[store_lane] + 1'b1;

        if (grant[d])
          granted[grant_lane[d]] <= granted[grant_lane[d]] + 1'b1;

        if (fetch[d] && fetch_index[d] == 6'd63 && DOUBLE_SLOTS[fetch_lane[d]])
          fetch_slot[fetch_lane[d]] <= !fetch_slot[fetch_lane[d]];
      end
    end

    // One block of 64 words per slot. The RAM output is registered once more so that it can go into the block RAM
    // output register, whose clock-to-output is far shorter.
    logic [31:0] ram_data;

    always_ff @(posedge clk)
      fetch_data[d] <= ram_data;

    ram_sdp #(.WIDTH(32), .DEPTH(BLOCKS * 64), .READ_WRITE_CHECK(1'b0)) storage (
      .clk(clk),
      .write_enable(store[d]),
      .write_address({block(store_lane, store_word[38]), store_word[37:32]}),
      .write_data(store_word[31:0]),
      .read_enable(fetch[d]),
      .read_address({block(fetch_lane[d], fetch_slot[fetch_lane[d]]), fetch_index[d]}),
      .read_data(ram_data)
    );
  end

`ifndef SYNTHESIS
  // Check that only the ring port of the shown pop presents a word, because the selection is a plain OR
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (!rst && !word_shown[l] && popped_word[l] != '0)
        $error("ring port %0d shows a word outside its pop", l);
  end
`endif

endmodule
