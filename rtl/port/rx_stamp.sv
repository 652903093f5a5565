// Receive time stamp

module rx_stamp (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  time_gray,
  input  logic [63:7] time_epoch_delayed,
  input  logic        sample,
  output logic [63:0] stamp
);

  localparam logic [3:0] LATENCY_COUNTS = 4'd1;

  // Synchronize the low count
  logic [3:0] gray_sync;

  sync_bits #(.WIDTH(4)) gray_synchronizer (
    .clk(rx_clk), .rst(rx_rst), .async_in(time_gray), .sync_out(gray_sync)
  );

  // Convert to binary and remove the synchronizer latency
  logic [3:0] count_low;
  logic [3:0] corrected_low;

  for (genvar i = 0; i < 4; i++) begin : decode
    assign count_low[i] = ^gray_sync[3:i];
  end

  assign corrected_low = count_low - LATENCY_COUNTS;

  // Hold the low count, then load its epoch
  // The delayed epoch changes when the time base count reaches 8 in its epoch. It is loaded without a
  // synchronizer one cycle after the sample for a low count of 8 to 15 and nine cycles after it for 0 to 7, so the
  // count is then 4 to 12 counts past that change in either case and the input is stable.
  logic [8:0]  sample_delay;
  logic [3:0]  stamp_low;
  logic [63:7] stamp_epoch;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      sample_delay <= '0;
      stamp_low    <= '0;
      stamp_epoch  <= '0;
    end else begin
      sample_delay <= {sample_delay[7:0], sample};
      if (sample)
        stamp_low <= corrected_low;
      if (stamp_low[3] ? sample_delay[0] : sample_delay[8])
        stamp_epoch <= time_epoch_delayed;
    end
  end

  assign stamp = {stamp_epoch, stamp_low, 3'b000};

endmodule
