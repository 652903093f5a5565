// ONFI pin cells

module onfi_io (
  input  logic       onfi_clk,
  input  logic       onfi_strobe_clk,
  input  logic       onfi_capture_clk,
  input  logic       rst,

  // Bus cycle controls, changed only at the first edge of a 20 ns bus cycle
  input  logic       we_start,
  input  logic       re_start,
  input  logic       strobe_end,
  input  logic [7:0] dq_out,
  input  logic       dq_enable,
  input  logic       cle,
  input  logic       ale,
  input  logic       ce_n,

  output logic [7:0] dq_in,
  output logic       ready,

  inout  tri   [7:0] onfi_dq,
  output logic       onfi_cle,
  output logic       onfi_ale,
  output logic       onfi_we_n,
  output logic       onfi_re_n,
  output logic       onfi_ce_n,
  input  logic       onfi_rb_n
);

  // Strobe toggles on onfi_clk
  // A strobe is low while its pull register, which copies the toggle on onfi_strobe_clk, differs from its release
  // register on onfi_clk. Each edge of the pin therefore comes from one register alone.
  // The registers of the crossings to and from the phase clocks keep their names for the routed-delay checks.
  // None of them is reset, so a reset never ends a strobe early. A strobe is high whenever toggle, pull and release
  // agree, which holds from configuration on, and the bus engine ends a strobe that is low when a reset arrives.
  (* keep *) logic we_toggle;
  (* keep *) logic re_toggle;
  (* keep *) logic we_release;
  (* keep *) logic re_release;
  (* keep *) logic we_pull;
  (* keep *) logic re_pull;
  (* keep *) logic [7:0] dq_launch;
  logic dq_drive;

  // Take the values of the registers without reset from configuration
  initial begin
    we_toggle  = 1'b0;
    re_toggle  = 1'b0;
    we_release = 1'b0;
    re_release = 1'b0;
    we_pull    = 1'b0;
    re_pull    = 1'b0;
    dq_launch  = '0;
    dq_drive   = 1'b0;
  end

  always_ff @(posedge onfi_clk) begin
    if (we_start)
      we_toggle <= !we_toggle;
    if (re_start)
      re_toggle <= !re_toggle;
    if (strobe_end) begin
      we_release <= we_toggle;
      re_release <= re_toggle;
    end
  end

  // Pull registers on onfi_strobe_clk
  always_ff @(posedge onfi_strobe_clk) begin
    we_pull <= we_toggle;
    re_pull <= re_toggle;
  end

  assign onfi_we_n = !(we_pull ^ we_release);
  assign onfi_re_n = !(re_pull ^ re_release);

  // Output registers
  // An I/O cell has one clock for its input and output registers, and the DQ cells capture on onfi_capture_clk.
  // DQ therefore leaves fabric registers on onfi_clk, and only CLE, ALE and CE# use I/O-cell registers. Each
  // register takes its value at every edge, so a pin changes only after the second edge of a bus cycle, because
  // the controls change at its first edge.
  always_ff @(posedge onfi_clk)
    dq_launch <= dq_out;

  ODDRX1F cle_register  (.D0(cle),  .D1(cle),  .SCLK(onfi_clk), .RST(1'b0), .Q(onfi_cle));
  ODDRX1F ale_register  (.D0(ale),  .D1(ale),  .SCLK(onfi_clk), .RST(1'b0), .Q(onfi_ale));
  ODDRX1F ce_n_register (.D0(ce_n), .D1(ce_n), .SCLK(onfi_clk), .RST(1'b0), .Q(onfi_ce_n));

  // Drive DQ only around write strobes, also in reset until the hold after the last WE# edge has passed
  always_ff @(posedge onfi_clk)
    dq_drive <= dq_enable;

  assign onfi_dq = dq_drive ? dq_launch : 8'bz;

  // Read capture in the I/O cells on onfi_capture_clk
  // The capture cells and the first onfi_clk stage take no enable and no reset, so the crossing stays a plain
  // register-to-register transfer with a fixed 5 ns setup relation.
  logic [7:0] dq_capture;
  (* keep *) logic [7:0] dq_sampled;
  /* verilator lint_off UNUSEDSIGNAL */
  // The falling-edge half of the capture cells is not used
  logic [7:0] dq_capture_fall;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar i = 0; i < 8; i++) begin : dq_inputs
    IDDRX1F dq_capture_register (
      .D(onfi_dq[i]), .SCLK(onfi_capture_clk), .RST(1'b0), .Q0(dq_capture[i]), .Q1(dq_capture_fall[i])
    );
  end

  always_ff @(posedge onfi_clk)
    dq_sampled <= dq_capture;

  assign dq_in = dq_sampled;

  // Ready/busy through two flip-flops
  sync_bits #(.WIDTH(1), .STAGES(2), .RESET_VALUE(1'b0)) ready_sync (
    .clk(onfi_clk), .rst(rst), .async_in(onfi_rb_n), .sync_out(ready)
  );

endmodule
