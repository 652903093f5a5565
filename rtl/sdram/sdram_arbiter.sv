// SDRAM burst arbiter

module sdram_arbiter #(
  parameter int LANES = 11
) (
  input  logic                     clk,
  input  logic                     rst,

  // Lane heads
  input  logic [LANES-1:0]         head_valid,
  input  logic [LANES-1:0]         head_write,
  input  logic [LANES-1:0][16:0]   head_address,
  input  logic [LANES-1:0]         write_burst_ready,
  input  logic [LANES-1:0]         read_burst_room,
  input  logic [LANES-1:0]         read_burst_slot,
  output logic [LANES-1:0]         lane_take,

  // Grant towards the controller
  output logic                     grant_valid,
  output logic [$clog2(LANES)-1:0] grant_lane,
  output logic                     grant_write,
  output logic [16:0]              grant_address,
  output logic                     grant_slot,
  input  logic                     grant_take
);

  localparam int LW = $clog2(LANES);

  // Register the eligible lanes
  logic [LANES-1:0] eligible;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      eligible <= '0;
    else
      eligible <= head_valid & ((head_write & write_burst_ready) | (~head_write & read_burst_room));
  end

  // Visit the lanes in turn and hold the first eligible one until the controller takes it. The visit moves on
  // after a take, so the stale eligible bit of the taken lane is not looked at again until every other lane has
  // been visited.
  logic [LW-1:0]    visit;
  logic [LANES-1:0] visit_onehot;

  // The candidate registers follow the visited lane while no grant is held, so only the valid flag depends on
  // the eligible bit
  logic visit_eligible;

  assign visit_eligible = |(eligible & visit_onehot);

  // Select the head of the visited lane with the one-hot visit register
  logic        visit_write;
  logic [16:0] visit_address;
  logic        visit_slot;

  always_comb begin
    visit_write   = 1'b0;
    visit_address = '0;
    visit_slot    = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      visit_write   |= head_write[l] && visit_onehot[l];
      visit_address |= head_address[l] & {17{visit_onehot[l]}};
      visit_slot    |= read_burst_slot[l] && visit_onehot[l];
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      visit         <= '0;
      visit_onehot  <= LANES'(1);
      grant_valid   <= 1'b0;
      grant_lane    <= '0;
      grant_write   <= 1'b0;
      grant_address <= '0;
      grant_slot    <= 1'b0;
    end else begin
      if (grant_take)
        grant_valid <= 1'b0;
      else if (!grant_valid)
        grant_valid <= visit_eligible;

      if (!grant_valid) begin
        grant_lane    <= visit;
        grant_write   <= visit_write;
        grant_address <= visit_address;
        grant_slot    <= visit_slot;
      end

      if (grant_take || (!grant_valid && !visit_eligible)) begin
        visit        <= (visit == LW'(LANES - 1)) ? '0 : visit + 1'b1;
        visit_onehot <= {visit_onehot[LANES-2:0], visit_onehot[LANES-1]};
      end
    end
  end

  always_comb begin
    lane_take = '0;
    if (grant_take)
      lane_take[grant_lane] = 1'b1;
  end

endmodule
