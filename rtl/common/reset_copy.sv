// Local copy of a domain reset

module reset_copy (
  input  logic clk,
  input  logic source_rst,
  output logic rst
);

  // Keep every copy: merged copies would bring back one driver for the whole domain, whose thousands of reset pins
  // congest the routing around it. A copy asserts with its source and releases one cycle after it.
  (* keep *)
  always_ff @(posedge clk or posedge source_rst) begin
    if (source_rst)
      rst <= 1'b1;
    else
      rst <= 1'b0;
  end

endmodule
