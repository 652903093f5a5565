// Level filter

module level_filter #(
  parameter int SAMPLES = 64,
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic level_in,
  output logic level_out
);

  localparam int COUNT_WIDTH = $clog2(SAMPLES);

  logic [COUNT_WIDTH-1:0] agree_count;

  // Take a new level after SAMPLES consecutive samples of it
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      agree_count <= '0;
      level_out   <= RESET_VALUE;
    end else if (level_in == level_out) begin
      agree_count <= '0;
    end else if (agree_count == COUNT_WIDTH'(SAMPLES - 1)) begin
      agree_count <= '0;
      level_out   <= level_in;
    end else begin
      agree_count <= agree_count + 1'b1;
    end
  end

endmodule
