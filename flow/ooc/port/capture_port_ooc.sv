// Capture port timing harness

module capture_port_ooc (
  input  logic       ref_clk,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       pps,
  input  logic       scan_in,
  input  logic       scan_load,
  output logic       scan_out
);

  // Make sys_clk and txc_clk at 166.7 MHz, a third above their rate in the recorder
  // The VCO runs at 500 MHz as in the recorder, and CLKOS trails CLKOP by 1.5 ns (90 degrees).
  logic sys_clk;
  logic txc_clk;
  logic pll_lock;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "166.667", FREQUENCY_PIN_CLKOS = "166.667" *)
  EHXPLLL #(
    .CLKI_DIV(3),
    .CLKFB_DIV(20),
    .CLKOP_DIV(3),
    .CLKOS_DIV(3),
    .CLKOP_CPHASE(2),
    .CLKOS_CPHASE(2),
    .CLKOP_FPHASE(0),
    .CLKOS_FPHASE(6),
    .CLKOP_ENABLE("ENABLED"),
    .CLKOS_ENABLE("ENABLED"),
    .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clk), .CLKFB(sys_clk), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0),
    .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0),
    .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(sys_clk), .CLKOS(txc_clk), .CLKOS2(), .CLKOS3(), .LOCK(pll_lock),
    .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  logic sys_rst;

  reset_sync sys_reset_sync (.clk(sys_clk), .async_rst(!pll_lock), .rst(sys_rst));

  // Drive every sys_clk input from a shift chain
  localparam int INPUT_BITS = 1 + 1 + 1 + 1 + 64 + 14 + 1 + 32 + 1 + 1 + 64 + 1;

  logic [INPUT_BITS-1:0] input_chain;

  always_ff @(posedge sys_clk)
    input_chain <= {input_chain[INPUT_BITS-2:0], scan_in};

  logic        record_enable;
  logic        rx_frame_ready;
  logic        rx_data_ready;
  logic        tx_frame_valid;
  logic [63:0] tx_frame_due;
  logic [13:0] tx_frame_length;
  logic        tx_data_valid;
  logic [31:0] tx_data;
  logic        tx_data_last;
  logic        set_valid;
  logic [63:0] set_value;
  logic        set_enable;

  assign {record_enable, rx_frame_ready, rx_data_ready, tx_frame_valid, tx_frame_due,
          tx_frame_length, tx_data_valid, tx_data, tx_data_last, set_valid, set_value, set_enable} = input_chain;

  // Time base and port
  logic        set_refused;
  logic [63:0] time_now;
  logic [3:0]  time_gray;
  logic [63:7] time_epoch_delayed;
  logic [63:0] pps_time;

  time_base base (
    .sys_clk(sys_clk), .sys_rst(sys_rst), .set_valid(set_valid), .set_value(set_value), .set_enable(set_enable),
    .set_refused(set_refused), .pps_async(pps), .time_now(time_now), .time_gray(time_gray),
    .time_epoch_delayed(time_epoch_delayed), .pps_time(pps_time)
  );

  logic        rx_frame_valid;
  logic [63:0] rx_frame_stamp;
  logic [13:0] rx_frame_length;
  logic        rx_frame_fcs_error;
  logic        rx_frame_truncated;
  logic [15:0] rx_frame_dropped;
  logic        rx_data_valid;
  logic [31:0] rx_data;
  logic        rx_data_last;
  logic        rx_stopped;
  logic        tx_frame_ready;
  logic        tx_data_ready;
  logic        link_up;
  logic        port_in_reset;
  logic [5:0]  port_events;

  capture_port port (.*);

  // Load every output into a second chain and shift it out
  localparam int OUTPUT_BITS = 1 + 64 + 14 + 1 + 1 + 16 + 1 + 32 + 1 + 1 + 1 + 1 + 1 + 1 + 6 + 1 + 64;

  logic [OUTPUT_BITS-1:0] output_chain;

  always_ff @(posedge sys_clk) begin
    if (scan_load)
      output_chain <= {rx_frame_valid, rx_frame_stamp, rx_frame_length, rx_frame_fcs_error, rx_frame_truncated,
                       rx_frame_dropped, rx_data_valid, rx_data, rx_data_last, rx_stopped, tx_frame_ready, tx_data_ready,
                       link_up, port_in_reset, port_events, set_refused, pps_time};
    else
      output_chain <= output_chain >> 1;
  end

  assign scan_out = output_chain[0];

endmodule
