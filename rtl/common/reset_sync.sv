// Reset synchronizer, asynchronous assert

module reset_sync #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic async_rst,
  output logic rst
);

  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  // Keep each synchronizer, so that synthesis does not merge those of different units into one driver
  (* keep *)
  always_ff @(posedge clk or posedge async_rst) begin
    if (async_rst)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};
  end

  assign rst = chain[STAGES-1];

endmodule
