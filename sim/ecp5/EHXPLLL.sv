// Behavioural model of the ECP5 EHXPLLL for simulation

`timescale 1ps / 1ps

module EHXPLLL #(
  parameter int    CLKI_DIV      = 1,
  parameter int    CLKFB_DIV     = 1,
  parameter int    CLKOP_DIV     = 8,
  parameter int    CLKOS_DIV     = 8,
  parameter int    CLKOS2_DIV    = 8,
  parameter int    CLKOS3_DIV    = 8,
  parameter int    CLKOP_CPHASE  = 7,
  parameter int    CLKOS_CPHASE  = 7,
  parameter int    CLKOS2_CPHASE = 7,
  parameter int    CLKOS3_CPHASE = 7,
  parameter int    CLKOP_FPHASE  = 0,
  parameter int    CLKOS_FPHASE  = 0,
  parameter int    CLKOS2_FPHASE = 0,
  parameter int    CLKOS3_FPHASE = 0,
  parameter string CLKOP_ENABLE  = "ENABLED",
  parameter string CLKOS_ENABLE  = "DISABLED",
  parameter string CLKOS2_ENABLE = "DISABLED",
  parameter string CLKOS3_ENABLE = "DISABLED",
  parameter string FEEDBK_PATH   = "CLKOP",
  parameter string OUTDIVIDER_MUXA = "DIVA",
  parameter string OUTDIVIDER_MUXB = "DIVB",
  parameter string OUTDIVIDER_MUXC = "DIVC",
  parameter string OUTDIVIDER_MUXD = "DIVD",
  parameter string PLLRST_ENA    = "DISABLED",
  parameter string INTFB_WAKE    = "DISABLED",
  parameter string STDBY_ENABLE  = "DISABLED",
  parameter string DPHASE_SOURCE = "DISABLED",
  parameter string PLL_LOCK_MODE = "0",
  parameter string CLKOP_TRIM_POL = "FALLING",
  parameter int    CLKOP_TRIM_DELAY = 0,
  parameter string CLKOS_TRIM_POL = "FALLING",
  parameter int    CLKOS_TRIM_DELAY = 0
) (
  input  logic CLKI,
  input  logic CLKFB,
  input  logic PHASESEL1, PHASESEL0, PHASEDIR, PHASESTEP, PHASELOADREG,
  input  logic STDBY,
  input  logic PLLWAKESYNC,
  input  logic RST,
  input  logic ENCLKOP, ENCLKOS, ENCLKOS2, ENCLKOS3,
  output logic CLKOP,
  output logic CLKOS,
  output logic CLKOS2,
  output logic CLKOS3,
  output logic LOCK,
  output logic INTLOCK,
  output logic REFCLK,
  output logic CLKINTFB
);

  // Measure the reference period
  realtime last_edge;
  realtime input_period;
  int      edges_seen;

  initial begin
    last_edge    = 0;
    input_period = 0;
    edges_seen   = 0;
  end

  always @(posedge CLKI) begin
    if (edges_seen > 0)
      input_period = $realtime - last_edge;
    last_edge  = $realtime;
    edges_seen = edges_seen + 1;
  end

  // Take the reference as lost after four of its periods without an edge
  // The outputs then stop and lock drops. When the reference returns they restart aligned to it, as a real PLL
  // re-acquires its phase, so that a restarted reference gets the same phase relation as at power-up.
  function automatic bit reference_lost();
    return input_period > 0 && ($realtime - last_edge) > 4 * input_period;
  endfunction

  // Derive the VCO period from the feedback output
  function automatic real vco_period();
    real output_period;
    output_period = input_period * CLKI_DIV / CLKFB_DIV;
    return output_period / CLKOP_DIV;
  endfunction

  function automatic real phase_delay(input int divider, input int cphase, input int fphase);
    return vco_period() * ((cphase - (divider - 1)) + fphase / 8.0);
  endfunction

  assign REFCLK   = CLKI;
  assign CLKINTFB = CLKOP;
  assign INTLOCK  = LOCK;

  initial begin
    LOCK = 1'b0;
    forever begin
      wait (edges_seen > 20);
      LOCK = 1'b1;
      wait (edges_seen == 0);
      LOCK = 1'b0;
    end
  end

  logic run;
  assign run = (edges_seen > 4) && !RST;

  initial begin
    CLKOP = 1'b0;
    forever begin
      wait (run);
      #(phase_delay(CLKOP_DIV, CLKOP_CPHASE, CLKOP_FPHASE) + 1ns);
      while (run) begin
        CLKOP = ~CLKOP;
        #(vco_period() * CLKOP_DIV / 2.0);
        if (reference_lost())
          edges_seen = 0;
      end
      CLKOP = 1'b0;
    end
  end

  initial begin
    CLKOS = 1'b0;
    if (CLKOS_ENABLE == "ENABLED") begin
      forever begin
        wait (run);
        #(phase_delay(CLKOS_DIV, CLKOS_CPHASE, CLKOS_FPHASE) + 1ns);
        while (run) begin
          CLKOS = ~CLKOS;
          #(vco_period() * CLKOS_DIV / 2.0);
        end
        CLKOS = 1'b0;
      end
    end
  end

  initial begin
    CLKOS2 = 1'b0;
    if (CLKOS2_ENABLE == "ENABLED") begin
      forever begin
        wait (run);
        #(phase_delay(CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE) + 1ns);
        while (run) begin
          CLKOS2 = ~CLKOS2;
          #(vco_period() * CLKOS2_DIV / 2.0);
        end
        CLKOS2 = 1'b0;
      end
    end
  end

  initial begin
    CLKOS3 = 1'b0;
    if (CLKOS3_ENABLE == "ENABLED") begin
      forever begin
        wait (run);
        #(phase_delay(CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE) + 1ns);
        while (run) begin
          CLKOS3 = ~CLKOS3;
          #(vco_period() * CLKOS3_DIV / 2.0);
        end
        CLKOS3 = 1'b0;
      end
    end
  end

endmodule
