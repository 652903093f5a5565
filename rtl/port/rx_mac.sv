// Receive MAC

module rx_mac (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_byte,
  input  logic        rx_preamble,
  input  logic        rx_sfd,
  input  logic        record_enable,
  output logic        sfd_accept,
  output logic        frame_start,
  output logic        word_valid,
  output logic [31:0] word_data,
  output logic        frame_end,
  output logic        frame_keep,
  output logic [13:0] frame_length,
  output logic        frame_fcs_error,
  output logic        frame_truncated,
  output logic        runt_event
);

  import recorder_pkg::MAX_FRAME_BYTES;
  import recorder_pkg::MIN_FRAME_BYTES;

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  localparam logic [13:0] MAX_STORED  = 14'(MAX_FRAME_BYTES);
  localparam logic [13:0] MIN_LENGTH  = 14'(MIN_FRAME_BYTES);
  localparam logic [13:0] LONGEST     = 14'h3FFF;

  function automatic logic [31:0] crc_update(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return value;
  endfunction

  typedef enum logic [1:0] {
    WAIT_IDLE,
    IDLE,
    PREAMBLE,
    RECEIVE
  } state_t;

  state_t      state;
  logic [13:0] byte_count;
  logic [31:0] crc;
  logic        receive_error;
  logic [31:0] assembly;
  logic        storing;
  logic [13:0] stored_count;

  // Detect the start frame delimiter
  // A frame is taken only if it follows RX_DV low, so a reset released in mid-frame cannot start a frame on
  // a data byte that happens to look like a delimiter.
  assign sfd_accept   = (state == IDLE || state == PREAMBLE) && rx_sfd && record_enable;
  assign stored_count = storing ? byte_count : MAX_STORED;

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst) begin
      state           <= WAIT_IDLE;
      byte_count      <= '0;
      storing         <= 1'b0;
      crc             <= '1;
      receive_error   <= 1'b0;
      assembly        <= '0;
      frame_start     <= 1'b0;
      word_valid      <= 1'b0;
      word_data       <= '0;
      frame_end       <= 1'b0;
      frame_keep      <= 1'b0;
      frame_length    <= '0;
      frame_fcs_error <= 1'b0;
      frame_truncated <= 1'b0;
      runt_event      <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      word_valid  <= 1'b0;
      frame_end   <= 1'b0;
      runt_event  <= 1'b0;

      case (state)
        WAIT_IDLE: begin
          if (!rx_dv)
            state <= IDLE;
        end

        // Prepare the next frame while waiting for its delimiter
        IDLE, PREAMBLE: begin
          byte_count    <= '0;
          storing       <= 1'b1;
          crc           <= '1;
          receive_error <= 1'b0;

          if (!rx_dv) begin
            state <= IDLE;
          end else if (sfd_accept) begin
            state       <= RECEIVE;
            frame_start <= 1'b1;
          end else if (rx_preamble) begin
            state <= PREAMBLE;
          end else begin
            state <= WAIT_IDLE;
          end
        end

        RECEIVE: begin
          if (rx_dv && byte_count == LONGEST) begin
            // Cut a frame that is still in reception after LONGEST bytes, so that a PHY holding RX_DV high
            // cannot hold a stop; the rest of the RX_DV period is ignored
            state           <= WAIT_IDLE;
            frame_end       <= 1'b1;
            frame_keep      <= 1'b1;
            frame_length    <= MAX_STORED;
            frame_fcs_error <= 1'b1;
            frame_truncated <= 1'b1;

            if (MAX_STORED[1:0] != 2'd0) begin
              word_valid <= 1'b1;
              word_data  <= assembly;
            end
          end else if (rx_dv) begin
            // Take the byte
            crc <= crc_update(crc, rx_byte);

            if (rx_er)
              receive_error <= 1'b1;

            byte_count <= byte_count + 1'b1;

            // Keep storing equal to byte_count < MAX_STORED, one byte ahead
            storing <= byte_count < MAX_STORED - 14'd1;

            if (storing) begin
              case (byte_count[1:0])
                2'd0: assembly <= {24'd0, rx_byte};
                2'd1: assembly[15:8] <= rx_byte;
                2'd2: assembly[23:16] <= rx_byte;
                default: begin
                  word_valid <= 1'b1;
                  word_data  <= {rx_byte, assembly[23:0]};
                end
              endcase
            end
          end else begin
            // Close the frame
            state           <= IDLE;
            frame_end       <= 1'b1;
            frame_keep      <= byte_count >= MIN_LENGTH;
            runt_event      <= byte_count < MIN_LENGTH;
            frame_length    <= stored_count;
            frame_fcs_error <= crc != CRC_RESIDUE || receive_error;
            frame_truncated <= !storing && byte_count != MAX_STORED;

            if (stored_count[1:0] != 2'd0) begin
              word_valid <= 1'b1;
              word_data  <= assembly;
            end
          end
        end

        default: state <= WAIT_IDLE;
      endcase
    end
  end

endmodule
