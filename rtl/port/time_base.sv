// Recorder time base

module time_base (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        set_valid,
  // Bits [2:0] of a set value are cleared, so they are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] set_value,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        set_enable,
  output logic        set_refused,
  input  logic        pps_async,
  output logic [63:0] time_now,
  output logic [3:0]  time_gray,
  output logic [63:7] time_epoch_delayed,
  output logic [63:0] pps_time
);

  localparam logic [63:0] PPS_LATENCY_NS = 64'd32;

  // Count in steps of 8 ns
  // The Gray register is loaded from the next count, so time_gray always equals the Gray code of the
  // time_now[6:3] shown in the same cycle and adds no latency of its own.
  logic [60:0] count_next;

  always_comb begin
    if (set_valid && set_enable)
      count_next = set_value[63:3];
    else
      count_next = time_now[63:3] + 61'd1;
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      time_now    <= '0;
      time_gray   <= '0;
      set_refused <= 1'b0;
    end else begin
      time_now    <= {count_next, 3'b000};
      time_gray   <= count_next[3:0] ^ (count_next[3:0] >> 1);
      set_refused <= set_valid && !set_enable;
    end
  end

  // Keep the epoch of the count eight counts back
  // The register takes the epoch when the low count reaches 8, so it changes half an epoch away from the carry
  // into bit 7. The ports load it without a synchronizer while it is stable. The reset value is the epoch of
  // the count 64 ns before zero.
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      time_epoch_delayed <= '1;
    else if (count_next[3:0] == 4'd8)
      time_epoch_delayed <= count_next[60:4];
  end

  // Synchronize PPS
  logic pps_sync;

  sync_bits #(.WIDTH(1)) pps_synchronizer (
    .clk(sys_clk), .rst(sys_rst), .async_in(pps_async), .sync_out(pps_sync)
  );

  // Filter glitches
  // A new level is taken once three consecutive synchronized samples agree. The capture subtracts the four
  // cycles from the cycle in which the pin edge reaches the first synchronizer flop to the capturing edge.
  logic [1:0] pps_history;
  logic       pps_level;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      pps_history <= '0;
      pps_level   <= 1'b0;
      pps_time    <= '0;
    end else begin
      pps_history <= {pps_history[0], pps_sync};

      if (pps_sync && (&pps_history) && !pps_level) begin
        pps_level <= 1'b1;
        pps_time  <= time_now - PPS_LATENCY_NS;
      end else if (!pps_sync && !(|pps_history)) begin
        pps_level <= 1'b0;
      end
    end
  end

endmodule
