// Transmit FIFO and MAC

module tx_mac #(
  parameter int DEPTH = 2048
) (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic [63:3] time_now,
  input  logic        tx_frame_valid,
  output logic        tx_frame_ready,
  input  logic [63:0] tx_frame_due,
  input  logic [13:0] tx_frame_length,
  input  logic        tx_data_valid,
  output logic        tx_data_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_data_last,
  output logic        tx_en,
  output logic [7:0]  tx_byte,
  output logic        sent_event,
  output logic        late_event
);

  localparam int AW = $clog2(DEPTH);
  localparam int GAP_BYTES = 8;

  // The start decision leads the pin by two cycles (state register, then the ODDRX1F), and its comparison is
  // registered, so start_reached tests time_now + 88 of the cycle before against due. The first preamble nibble
  // then leaves the pin at the edge where time_now first reaches due - 64. A frame is late if time_now + 80 of
  // the cycle before had reached due, which is start_reached one cycle later.
  localparam logic [60:0] AHEAD_COUNTS = 61'd12;

  // FIFO of tagged words, each frame a three-word header and then its data
  // Its occupancy is not needed, because a frame is released only when it is complete.
  logic          fifo_write_valid;
  logic          fifo_write_ready;
  logic [32:0]   fifo_write_data;
  logic          fifo_read_valid;
  logic          fifo_read_ready;
  logic [32:0]   fifo_read_data;
  logic          head_valid;
  logic          head_ready;
  logic [32:0]   head_data;

  sync_fifo #(.WIDTH(33), .DEPTH(DEPTH)) frame_fifo (
    .clk(sys_clk),
    .rst(sys_rst),
    .write_valid(fifo_write_valid),
    .write_ready(fifo_write_ready),
    .write_data(fifo_write_data),
    .read_valid(fifo_read_valid),
    .read_ready(fifo_read_ready),
    .read_data(fifo_read_data),
    /* verilator lint_off PINCONNECTEMPTY */
    .count()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // Register the FIFO head
  // The stage is loaded through its clock enable only, because the RAM's clock-to-output delay leaves no time
  // for logic in front of it.
  assign fifo_read_ready = !head_valid || head_ready;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      head_valid <= 1'b0;
      head_data  <= '0;
    end else if (fifo_read_ready) begin
      head_valid <= fifo_read_valid;
      if (fifo_read_valid)
        head_data <= fifo_read_data;
    end
  end

  // Write side
  typedef enum logic [1:0] {
    WRITE_DESCRIPTOR,
    WRITE_HEADER,
    WRITE_DATA
  } write_state_t;

  write_state_t write_state;
  logic [1:0]   write_header_index;
  logic [2:0][31:0] write_header;
  logic         frame_written;
  logic         frame_taken;
  logic [AW:0]  complete_frames;

  assign tx_frame_ready   = !sys_rst && write_state == WRITE_DESCRIPTOR;
  assign tx_data_ready    = write_state == WRITE_DATA && fifo_write_ready;
  assign fifo_write_valid = write_state == WRITE_HEADER || (write_state == WRITE_DATA && tx_data_valid);
  assign fifo_write_data  = write_state == WRITE_HEADER ? {1'b0, write_header[write_header_index]}
                                                        : {tx_data_last, tx_data};
  assign frame_written    = write_state == WRITE_DATA && tx_data_valid && tx_data_ready && tx_data_last;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      write_state        <= WRITE_DESCRIPTOR;
      write_header_index <= '0;
      write_header       <= '0;
    end else begin
      case (write_state)
        WRITE_DESCRIPTOR: begin
          if (tx_frame_valid) begin
            write_state        <= WRITE_HEADER;
            write_header_index <= '0;
            write_header[0]    <= tx_frame_due[31:0];
            write_header[1]    <= tx_frame_due[63:32];
            write_header[2]    <= {18'd0, tx_frame_length};
          end
        end

        WRITE_HEADER: begin
          if (fifo_write_ready) begin
            write_header_index <= write_header_index + 1'b1;
            if (write_header_index == 2'd2)
              write_state <= WRITE_DATA;
          end
        end

        WRITE_DATA: begin
          if (frame_written)
            write_state <= WRITE_DESCRIPTOR;
        end

        default: write_state <= WRITE_DESCRIPTOR;
      endcase
    end
  end

  // Count frames whose every word is in the FIFO
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      complete_frames <= '0;
    else
      complete_frames <= complete_frames + (AW + 1)'(frame_written) - (AW + 1)'(frame_taken);
  end

  // Read side
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_HEADER,
    READ_SCHEDULE,
    READ_PREPARE,
    READ_WAIT,
    SEND_PREAMBLE,
    SEND_DATA,
    SEND_DRAIN
  } read_state_t;

  read_state_t read_state;
  logic [1:0]  read_header_index;
  logic [63:0] due;
  logic [13:0] length;
  logic [60:0] ahead_count;
  logic        start_reached;
  logic        late_reached;
  logic        first_ready;
  logic [2:0]  preamble_index;
  logic [1:0]  lane;
  logic [13:0] bytes_left;
  logic        last_byte;
  logic [3:0]  gap_count;
  logic        gap_done;
  logic        word_done;
  logic        frame_done;
  logic        start_now;
  logic        tx_en_next;

  assign frame_taken = read_state == READ_IDLE && complete_frames != '0;
  assign gap_done    = gap_count >= 4'(GAP_BYTES);
  assign word_done   = lane == 2'd3 || last_byte;
  assign frame_done  = last_byte || (word_done && head_data[32]);
  assign start_now   = read_state == READ_WAIT && gap_done && start_reached;
  assign tx_en_next  = start_now || read_state == SEND_PREAMBLE || read_state == SEND_DATA;

  // Pop header words, each data word after its last byte, and the words left over after the length
  always_comb begin
    case (read_state)
      READ_HEADER: head_ready = 1'b1;
      SEND_DATA:   head_ready = word_done;
      SEND_DRAIN:  head_ready = 1'b1;
      default:     head_ready = 1'b0;
    endcase
  end

  // Compare due with a count kept ahead of time_now
  // ahead_count is loaded with time_now + 96, so it shows time_now + 88 of its own cycle whenever the count
  // advances by one per cycle, which holds outside idle. Due is reached when the sign bit of the 64-bit
  // difference is clear, so the compare holds across the wrap of the time base. A due time up to 2^63 ns ahead is
  // waited for and any other counts as past.
  logic ahead_before_due;

  assign ahead_before_due = ahead_count[60] ^ due[63] ^ ({ahead_count[59:0], 3'b000} < due[62:0]);

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      ahead_count   <= '0;
      start_reached <= 1'b0;
      late_reached  <= 1'b0;
    end else begin
      ahead_count   <= time_now + AHEAD_COUNTS;
      start_reached <= !ahead_before_due;
      late_reached  <= start_reached;
    end
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      read_state        <= READ_IDLE;
      read_header_index <= '0;
      due               <= '0;
      length            <= '0;
      first_ready       <= 1'b0;
      preamble_index    <= '0;
      lane              <= '0;
      bytes_left        <= '0;
      last_byte         <= 1'b0;
      tx_en             <= 1'b0;
      tx_byte           <= '0;
      sent_event        <= 1'b0;
      late_event        <= 1'b0;
    end else begin
      sent_event <= 1'b0;
      late_event <= 1'b0;
      tx_en      <= tx_en_next;

      case (read_state)
        READ_IDLE: begin
          if (frame_taken) begin
            read_state        <= READ_HEADER;
            read_header_index <= '0;
          end
        end

        READ_HEADER: begin
          if (head_valid) begin
            read_header_index <= read_header_index + 1'b1;
            case (read_header_index)
              2'd0: due[31:0]  <= head_data[31:0];
              2'd1: due[63:32] <= head_data[31:0];
              default: begin
                length     <= head_data[13:0];
                read_state <= READ_SCHEDULE;
              end
            endcase
          end
        end

        // Let both comparisons see the new due time
        READ_SCHEDULE: begin
          read_state <= READ_PREPARE;
        end

        READ_PREPARE: begin
          first_ready <= 1'b1;
          read_state  <= READ_WAIT;
        end

        READ_WAIT: begin
          if (gap_done)
            first_ready <= 1'b0;

          if (start_now) begin
            read_state     <= SEND_PREAMBLE;
            preamble_index <= 3'd1;
            tx_byte        <= 8'h55;
            late_event     <= first_ready && late_reached;
          end
        end

        SEND_PREAMBLE: begin
          preamble_index <= preamble_index + 1'b1;
          lane           <= '0;
          bytes_left     <= length;
          last_byte      <= length == 14'd1;
          if (preamble_index == 3'd7) begin
            tx_byte <= 8'hD5;
            if (length == '0) begin
              read_state <= SEND_DRAIN;
              sent_event <= 1'b1;
            end else begin
              read_state <= SEND_DATA;
            end
          end else begin
            tx_byte <= 8'h55;
          end
        end

        SEND_DATA: begin
          tx_byte    <= head_data[8*lane +: 8];
          lane       <= lane + 1'b1;
          bytes_left <= bytes_left - 1'b1;
          last_byte  <= bytes_left == 14'd2;

          // End at the length or at the word marked last, whichever comes first
          if (frame_done) begin
            sent_event <= 1'b1;
            if (head_data[32])
              read_state <= READ_IDLE;
            else
              read_state <= SEND_DRAIN;
          end
        end

        SEND_DRAIN: begin
          if (head_valid && head_data[32])
            read_state <= READ_IDLE;
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  // Count idle cycles since the last frame byte
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      gap_count <= 4'(GAP_BYTES);
    else if (tx_en_next)
      gap_count <= '0;
    else if (!gap_done)
      gap_count <= gap_count + 1'b1;
  end

endmodule
