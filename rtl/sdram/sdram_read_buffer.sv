// SDRAM read buffers of both devices

module sdram_read_buffer #(
  parameter int               LANES        = 11,
  parameter logic [LANES-1:0] DOUBLE_SLOTS = '0,
  parameter int               ORDER_DEPTH  = 4,
  parameter int               OUTPUT_DEPTH = 8
) (
  input  logic                          clk,
  input  logic                          rst,

  // Arbiter view, per device
  output logic [1:0][LANES-1:0]         burst_room,
  output logic [1:0][LANES-1:0]         burst_slot,
  input  logic [1:0]                    grant,
  input  logic [1:0][$clog2(LANES)-1:0] grant_lane,

  // Words captured by each controller
  input  logic [1:0]                    store,
  input  logic [1:0][$clog2(LANES)-1:0] store_lane,
  input  logic [1:0]                    store_slot,
  input  logic [1:0][5:0]               store_index,
  input  logic [1:0][31:0]              store_data,

  // Read requests of the ring ports with their device, and the words each requester has taken
  input  logic [LANES-1:0]              read_push,
  input  logic [LANES-1:0]              read_push_device,
  input  logic [LANES-1:0]              read_taken,

  // Words towards the ring ports, each taking its bursts in request order
  output logic [LANES-1:0]              word_valid,
  output logic [31:0]                   word_data,
  output logic                          word_last
);

  localparam int LW     = $clog2(LANES);
  localparam int OW     = $clog2(ORDER_DEPTH);
  localparam int KW     = $clog2(OUTPUT_DEPTH) + 1;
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

  // Per device and lane: bursts granted and drained
  logic [1:0][LANES-1:0][1:0] granted;
  logic [1:0][LANES-1:0][1:0] drained;

  for (genvar d = 0; d < 2; d++) begin : device_state
    logic [LANES-1:0][1:0] device_granted;

    for (genvar l = 0; l < LANES; l++) begin : lane_state
      assign granted[d][l]    = device_granted[l];
      // A one-slot lane has at most one burst granted and not drained, so the low bits decide
      if (DOUBLE_SLOTS[l]) begin : double_room
        assign burst_room[d][l] = 2'(granted[d][l] - drained[d][l]) < 2'd2;
      end else begin : single_room
        assign burst_room[d][l] = granted[d][l][0] == drained[d][l][0];
      end
      assign burst_slot[d][l] = DOUBLE_SLOTS[l] && granted[d][l][0];
    end

    always_ff @(posedge clk or posedge rst) begin
      if (rst)
        device_granted <= '0;
      else if (grant[d])
        device_granted[grant_lane[d]] <= device_granted[grant_lane[d]] + 1'b1;
    end
  end

  // Pick one word per cycle for all ring ports. The requests come from flip-flops: each lane registers whether it
  // can issue next cycle, both for the case that it issues in this cycle and for the case that it does not. Only
  // an issue can take a lane's eligibility away, so the registered values are safe, at worst one cycle late.
  logic [LANES-1:0] request;
  logic [LANES-1:0] read_issue;

  sdram_round_robin #(.WIDTH(LANES)) picker (
    .clk(clk),
    .rst(rst),
    .request(request),
    .grant(read_issue)
  );

  // Each lane keeps its own position and remembers the address of its last issued word, so that the pick only
  // drives one-hot strobes and the address is selected from flip-flops in the next cycle. A slot counts as
  // started once the first word of its burst is stored. The store writes one word per cycle and the issue reads
  // at most one word per cycle, so the issue can never overtake the store.
  logic [LANES-1:0]          issued;
  logic [LANES-1:0][BW+5:0]  issued_address;
  logic [LANES-1:0]          issued_device;
  logic [LANES-1:0]          issued_last;

  for (genvar l = 0; l < LANES; l++) begin : lane
    // A one-slot lane has one credit, so its count needs one bit
    localparam int            CW      = DOUBLE_SLOTS[l] ? KW : 1;
    localparam logic [CW-1:0] CREDITS = DOUBLE_SLOTS[l] ? CW'(OUTPUT_DEPTH) : CW'(1);

    // Read order of this lane: the device of every read request, and the credits of its ring port
    logic [ORDER_DEPTH-1:0] order_device;
    logic [OW:0]            order_head;
    logic [OW:0]            order_tail;
    logic [CW-1:0]          credits;
    logic [CW-1:0]          credits_left;
    logic                   pending;
    logic                   device;
    logic                   popped;

    // Position in the burst at the head of the order, and the slots of both devices
    logic [5:0]             index;
    logic                   at_last;
    logic                   slot;
    logic [1:0]             lane_drained [2];
    logic [1:0]             lane_started [2];
    logic                   available;
    logic                   eligible;
    logic                   eligible_after_issue;

    assign pending       = order_head != order_tail;
    assign device        = order_device[order_head[OW-1:0]];
    assign popped        = issued[l] && issued_last[l];
    assign credits_left  = credits - CW'(issued[l]);

    // Keep a credit for the word after this one, which a one-credit lane never has
    logic credit_spare;

    if (DOUBLE_SLOTS[l]) begin : spare_credit
      assign credit_spare = credits_left > CW'(1);
    end else begin : single_credit
      assign credit_spare = 1'b0;
    end
    assign slot          = DOUBLE_SLOTS[l] && lane_drained[device][0];
    assign available     = lane_started[device][slot];
    assign request[l]    = issued[l] ? eligible_after_issue : eligible;
    assign drained[0][l] = lane_drained[0];
    assign drained[1][l] = lane_drained[1];

    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        order_device         <= '0;
        order_head           <= '0;
        order_tail           <= '0;
        credits              <= CREDITS;
        index                <= '0;
        at_last              <= 1'b0;
        lane_drained[0]      <= '0;
        lane_drained[1]      <= '0;
        lane_started[0]      <= '0;
        lane_started[1]      <= '0;
        eligible             <= 1'b0;
        eligible_after_issue <= 1'b0;
        issued[l]            <= 1'b0;
      end else begin
        if (read_push[l]) begin
          order_device[order_tail[OW-1:0]] <= read_push_device[l];
          order_tail <= order_tail + 1'b1;
        end
        // The order, the credits and the slots follow an issue one cycle later, from the registered issue, which
        // keeps the pick out of these paths. The eligibility below accounts for that cycle.
        if (popped)
          order_head <= order_head + 1'b1;
        credits <= credits + CW'(read_taken[l]) - CW'(issued[l]);

        for (int d = 0; d < 2; d++)
          if (store[d] && store_lane[d] == LW'(l) && store_index[d] == '0)
            lane_started[d][store_slot[d]] <= 1'b1;

        eligible             <= pending && credits_left != '0 && available && !popped;
        eligible_after_issue <= pending && credit_spare && available && !at_last && !popped;

        issued[l] <= read_issue[l];
        if (read_issue[l]) begin
          index   <= index + 1'b1;
          at_last <= index == 6'd62;
        end
        if (popped) begin
          lane_drained[issued_device[l]]       <= lane_drained[issued_device[l]] + 1'b1;
          lane_started[issued_device[l]][slot] <= 1'b0;
        end
      end
    end
  end

  // Keep the address of the issued word for one cycle and zero otherwise, so that the selection below is a plain
  // OR. These registers have a synchronous clear and no reset, so they need no gate.
  for (genvar l = 0; l < LANES; l++) begin : issue_register
    always_ff @(posedge clk) begin
      if (!read_issue[l]) begin
        issued_address[l] <= '0;
        issued_device[l]  <= 1'b0;
        issued_last[l]    <= 1'b0;
      end else begin
        issued_address[l] <= {block(LW'(l), lane[l].slot), lane[l].index};
        issued_device[l]  <= lane[l].device;
        issued_last[l]    <= lane[l].at_last;
      end
    end
  end

  // Select the issued word's address from flip-flops and read the RAM, then tag the RAM output
  logic [BW+5:0] selected_address;
  logic [LW-1:0] selected_lane;
  logic          selected_device;
  logic          selected_last;
  logic          selected;

  always_comb begin
    selected_address = '0;
    selected_lane    = '0;
    for (int l = 0; l < LANES; l++) begin
      selected_address |= issued_address[l];
      selected_lane    |= LW'(l) & {LW{issued[l]}};
    end
    selected        = |issued;
    selected_device = |issued_device;
    selected_last   = |issued_last;
  end

  logic [1:0]         tag_valid;
  logic [1:0]         tag_device;
  logic [1:0][LW-1:0] tag_lane;
  logic [1:0]         tag_last;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      tag_valid  <= '0;
      tag_device <= '0;
      tag_lane   <= '0;
      tag_last   <= '0;
    end else begin
      tag_valid  <= {tag_valid[0], selected};
      tag_device <= {tag_device[0], selected_device};
      tag_lane   <= {tag_lane[0], selected_lane};
      tag_last   <= {tag_last[0], selected_last};
    end
  end

  always_comb begin
    word_valid = '0;
    if (tag_valid[1])
      word_valid[tag_lane[1]] = 1'b1;
  end

  assign word_last = tag_last[1];

  // One block of 64 words per slot and device. The RAM output is registered once more so that it can go into the
  // block RAM output register, whose clock-to-output is far shorter.
  logic [1:0][31:0] ram_data;
  logic [1:0][31:0] ram_data_out;

  for (genvar d = 0; d < 2; d++) begin : storage
    ram_sdp #(.WIDTH(32), .DEPTH(BLOCKS * 64), .READ_WRITE_CHECK(1'b0)) ram (
      .clk(clk),
      .write_enable(store[d]),
      .write_address({block(store_lane[d], store_slot[d]), store_index[d]}),
      .write_data(store_data[d]),
      .read_enable(selected && selected_device == 1'(d)),
      .read_address(selected_address),
      .read_data(ram_data[d])
    );

    always_ff @(posedge clk)
      ram_data_out[d] <= ram_data[d];
  end

  assign word_data = ram_data_out[tag_device[1]];

`ifndef SYNTHESIS
  // Check that only the issued lane presents an address, because the selection is a plain OR
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++)
      if (!rst && !issued[l] && (issued_address[l] != '0 || issued_device[l] || issued_last[l]))
        $error("lane %0d shows an address outside its issue", l);
  end
`endif

endmodule
