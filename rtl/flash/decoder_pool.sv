// Decoder pool

module decoder_pool
  import recorder_pkg::*;
(
  input  logic                ecc_clk,
  input  logic                ecc_rst,

  input  logic [CHANNELS-1:0] decode_in_valid,
  output logic [CHANNELS-1:0] decode_in_ready,
  input  logic [7:0]          decode_in_data [CHANNELS],
  output logic [CHANNELS-1:0] decode_out_valid,
  input  logic [CHANNELS-1:0] decode_out_ready,
  output logic [7:0]          decode_out_data [CHANNELS],
  output logic [CHANNELS-1:0] decode_out_last,
  output logic [CHANNELS-1:0] decode_out_uncorrectable,
  output logic [5:0]          decode_out_error_count [CHANNELS]
);

  // Decoder k serves channels 2k and 2k + 1
  for (genvar k = 0; k < CHANNELS / 2; k++) begin : decoders
    logic [1:0] in_valid;
    logic [1:0] out_ready;
    logic [7:0] in_data [2];
    logic [1:0] in_ready;
    logic [1:0] out_valid;
    logic [7:0] out_data;
    logic       out_last;
    logic       out_uncorrectable;
    logic [5:0] out_error_count;

    logic       decoder_rst;

    reset_copy ecc_reset_copy (.clk(ecc_clk), .source_rst(ecc_rst), .rst(decoder_rst));

    assign in_valid  = decode_in_valid[2*k +: 2];
    assign out_ready = decode_out_ready[2*k +: 2];
    assign in_data   = decode_in_data[2*k : 2*k+1];

    decoder_share share (
      .clk(ecc_clk), .rst(decoder_rst),
      .in_valid, .in_ready, .in_data,
      .out_valid, .out_ready, .out_data, .out_last, .out_uncorrectable, .out_error_count
    );

    assign decode_in_ready[2*k +: 2]  = in_ready;
    assign decode_out_valid[2*k +: 2] = out_valid;

    for (genvar i = 0; i < 2; i++) begin : channels
      assign decode_out_data[2*k+i]          = out_data;
      assign decode_out_last[2*k+i]          = out_last;
      assign decode_out_uncorrectable[2*k+i] = out_uncorrectable;
      assign decode_out_error_count[2*k+i]   = out_error_count;
    end
  end

endmodule
