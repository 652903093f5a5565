// Port mover

module port_mover
  import recorder_pkg::*;
  import log_pkg::*;
#(
  parameter int PORT         = 0,
  parameter int STAGE_WORDS  = 1024
) (
  input  logic        clk,
  input  logic        rst,

  // Mode
  input  logic        record_enable,
  output logic        record_idle,
  input  logic        replay_enable,
  input  logic        replay_stopping,
  output logic        replay_idle,
  input  logic        offset_valid,
  input  logic        offset_phase,
  input  logic [31:0] offset_half,

  // Capture port, receive side
  input  logic        rx_frame_valid,
  output logic        rx_frame_ready,
  input  logic [63:0] rx_frame_stamp,
  input  logic [13:0] rx_frame_length,
  input  logic        rx_frame_fcs_error,
  input  logic        rx_frame_truncated,
  input  logic [15:0] rx_frame_dropped,
  input  logic        rx_data_valid,
  output logic        rx_data_ready,
  input  logic [31:0] rx_data,
  input  logic        rx_data_last,

  // Completed records to the log writer
  output logic        record_complete,
  output logic [8:0]  record_words,
  input  logic        queue_room,
  input  logic        stage_read,
  output logic [31:0] stage_data,

  // Records from the record walker
  input  logic        replay_write,
  input  logic [31:0] replay_data,
  input  logic        replay_commit,
  input  logic        replay_abort,
  output logic        replay_room,

  // Capture port, transmit side
  output logic        tx_frame_valid,
  input  logic        tx_frame_ready,
  output logic [63:0] tx_frame_due,
  output logic [13:0] tx_frame_length,
  output logic        tx_data_valid,
  input  logic        tx_data_ready,
  output logic [31:0] tx_data,
  output logic        tx_data_last
);

  localparam int AW = $clog2(STAGE_WORDS);
  localparam logic [AW:0] RECORD_ROOM_LIMIT = (AW + 1)'(STAGE_WORDS - MAX_RECORD_WORDS - MARKER_WORDS - 2);
  localparam logic [AW:0] REPLAY_ROOM_LIMIT = (AW + 1)'(STAGE_WORDS - 4);

  // Staging buffer pointers
  logic [AW:0] write_pointer;
  logic [AW:0] commit_pointer;
  logic [AW:0] read_pointer;
  logic [AW:0] write_pointer_next;
  logic [AW:0] commit_pointer_next;
  logic [AW:0] read_pointer_next;
  logic [AW:0] used;

  logic        stage_write;
  logic [31:0] stage_write_data;
  logic        stage_read_enable;
  logic        flush;

  // Record side state
  typedef enum logic [2:0] {
    R_IDLE,
    R_MARKER,
    R_HEADER,
    R_BODY,
    R_PAD,
    R_FLUSH
  } record_state_t;

  record_state_t record_state;
  logic [1:0]    record_index;
  logic [63:0]   frame_stamp;
  logic [13:0]   frame_length;
  logic          frame_fcs_error;
  logic          frame_truncated;
  logic [15:0]   frame_dropped;
  logic [8:0]    body_words;
  logic [8:0]    body_count;
  logic          room;
  logic          queue_push;
  logic [8:0]    queue_words;
  logic          record_write;
  logic [31:0]   record_write_data;
  logic          record_write_q;
  logic [31:0]   record_write_data_q;

  // Take the frame descriptor
  logic [13:0] length_clamped;
  logic        length_over;

  assign length_over    = rx_frame_length > 14'(MAX_FRAME_BYTES);
  assign length_clamped = length_over ? 14'(MAX_FRAME_BYTES) : rx_frame_length;
  // Register the writer's queue flag here, because it reaches all four movers
  logic queue_room_here;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      queue_room_here <= 1'b0;
    else
      queue_room_here <= queue_room;
  end

  assign rx_frame_ready = (record_state == R_IDLE) && record_enable && room && queue_room_here;
  assign record_idle    = (record_state == R_IDLE) && !queue_push;

  // Build record words as an OR of selected sources, with the tail mask folded into the byte selects. The
  // header words follow a one-hot phase register, which steps once per cycle because marker and header words
  // never wait, and the last body word and the bytes kept in it are known from registers.
  logic [6:0] header_phase;
  logic [3:0] byte_keep;
  logic       body_last_word;
  logic       select_low;
  logic       select_high;
  logic       select_length;
  logic       select_marker;
  logic       select_dropped;
  logic [3:0] select_body;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      header_phase <= '0;
      byte_keep    <= '0;
    end else if (rx_frame_valid && rx_frame_ready) begin
      header_phase <= (rx_frame_dropped != '0) ? 7'b000_0001 : 7'b001_0000;
      for (int b = 0; b < 4; b++)
        byte_keep[b] <= (length_clamped[1:0] == 2'd0) || (2'(b) < length_clamped[1:0]);
    end else begin
      header_phase <= {header_phase[5:0], 1'b0};
    end
  end

  assign select_low     = header_phase[0] || header_phase[4];
  assign select_high    = header_phase[1] || header_phase[5];
  assign select_marker  = header_phase[2];
  assign select_dropped = header_phase[3];
  assign select_length  = header_phase[6];

  always_comb begin
    for (int b = 0; b < 4; b++)
      select_body[b] = (record_state == R_BODY) && (!body_last_word || byte_keep[b]);
  end

  always_comb begin
    record_write_data = ({32{select_low}} & frame_stamp[31:0]) |
                        ({32{select_high}} & frame_stamp[63:32]) |
                        ({32{select_length}} & header_word2(frame_length, 2'(PORT), frame_fcs_error, frame_truncated,
                                                            1'b0)) |
                        ({32{select_marker}} & header_word2(14'd4, 2'(PORT), 1'b0, 1'b0, 1'b1)) |
                        ({32{select_dropped}} & {16'h0000, frame_dropped});
    for (int b = 0; b < 4; b++)
      record_write_data[8*b +: 8] = record_write_data[8*b +: 8] | ({8{select_body[b]}} & rx_data[8*b +: 8]);
  end

  // Write every header and pad word, and take the body words as they come
  always_comb begin
    unique case (record_state)
      R_MARKER, R_HEADER, R_PAD: record_write = 1'b1;
      R_BODY:                    record_write = rx_data_valid;
      default:                   record_write = 1'b0;
    endcase
    rx_data_ready = (record_state == R_BODY) || (record_state == R_FLUSH);
  end

  // Record state machine
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_state    <= R_IDLE;
      record_index    <= '0;
      frame_stamp     <= '0;
      frame_length    <= '0;
      frame_fcs_error <= 1'b0;
      frame_truncated <= 1'b0;
      frame_dropped   <= '0;
      body_words      <= '0;
    end else begin
      unique case (record_state)
        // Follow the descriptor while idle, so that its registers load without the take in their enable. The
        // descriptor holds still while it is offered, so the registers keep the one taken.
        R_IDLE: begin
          frame_stamp     <= rx_frame_stamp;
          frame_length    <= length_clamped;
          frame_fcs_error <= rx_frame_fcs_error;
          frame_truncated <= rx_frame_truncated || length_over;
          frame_dropped   <= rx_frame_dropped;
          body_words      <= 9'((length_clamped + 14'd3) >> 2);
          record_index    <= '0;
          if (rx_frame_valid && rx_frame_ready)
            record_state <= (rx_frame_dropped != '0) ? R_MARKER : R_HEADER;
        end

        R_MARKER: begin
          record_index <= record_index + 2'd1;
          if (record_index == 2'd3)
            record_state <= R_HEADER;
        end

        R_HEADER: begin
          record_index <= record_index + 2'd1;
          if (record_index == 2'd2) begin
            record_state <= (body_words == '0) ? R_FLUSH : R_BODY;
          end
        end

        R_BODY: begin
          if (rx_data_valid) begin
            if (body_last_word)
              record_state <= rx_data_last ? R_IDLE : R_FLUSH;
            else if (rx_data_last)
              record_state <= R_PAD;
          end
        end

        R_PAD: begin
          if (body_last_word)
            record_state <= R_IDLE;
        end

        R_FLUSH: begin
          if (rx_data_valid && rx_data_last)
            record_state <= R_IDLE;
        end

        default: record_state <= R_IDLE;
      endcase
    end
  end

  // Count the body words from one. The count has no reset and is set while the header is written, so neither
  // the set nor the count needs a multiplexer. The flag of the last body word is registered alongside.
  logic body_advance;

  assign body_advance = (record_state == R_BODY && rx_data_valid) || record_state == R_PAD;

  always_ff @(posedge clk) begin
    if (record_state == R_HEADER)
      body_count <= 9'd1;
    else if (body_advance)
      body_count <= body_count + 9'd1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      body_last_word <= 1'b0;
    else if (record_state == R_HEADER)
      body_last_word <= (body_words == 9'd1);
    else if (body_advance)
      body_last_word <= (body_count + 9'd1 == body_words);
  end

  // Report each completed record one cycle after its last word
  logic record_done;
  logic marker_done;

  always_comb begin
    record_done = 1'b0;
    marker_done = 1'b0;

    unique case (record_state)
      R_MARKER: marker_done = (record_index == 2'd3);
      R_HEADER: record_done = (record_index == 2'd2) && (body_words == '0);
      R_BODY:   record_done = rx_data_valid && body_last_word;
      R_PAD:    record_done = body_last_word;
      default:  ;
    endcase
  end

  // Write the staging buffer from a register, in the same cycle as the report of a record's last word
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_push          <= 1'b0;
      queue_words         <= '0;
      record_write_q      <= 1'b0;
      record_write_data_q <= '0;
    end else begin
      queue_push          <= record_done || marker_done;
      queue_words         <= marker_done ? 9'(MARKER_WORDS - HEADER_WORDS) : body_words;
      record_write_q      <= record_write;
      record_write_data_q <= record_write_data;
    end
  end

  assign replay_room     = room;
  assign record_complete = queue_push;
  assign record_words    = queue_words;

  // Transmit side state
  typedef enum logic [1:0] {
    T_HEADER0,
    T_HEADER1,
    T_HEADER2,
    T_BODY
  } transmit_state_t;

  transmit_state_t transmit_state;
  logic            out_valid;
  logic            out_take;
  logic [31:0]     out_data;
  logic            ram_valid;
  logic            stage_load;
  logic            transmit_read;
  logic            committed_waiting;
  logic [31:0]     stamp_shift_high;
  logic [31:0]     stamp_shift_low;
  logic [1:0]      add_step;
  logic            add_low;
  logic            due_carry;
  logic [31:0]     due_low;
  logic [31:0]     due_high;
  logic [32:0]     due_sum;
  logic [8:0]      transmit_words;
  logic [8:0]      transmit_count;
  logic [31:0]     stage_ram_data;

  // Stop a replay at a frame boundary. Headers are not taken while stopping, so the condition holds once met
  // and can be registered. It lasts one cycle past the drain, when the buffer is already empty.
  logic flush_due;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      flush_due <= 1'b0;
    else
      flush_due <= replay_stopping && (transmit_state != T_BODY) && !tx_frame_valid;
  end

  assign flush = flush_due;

  // Take the length word and present the frame's descriptor, decided directly from flip-flops
  logic frame_take;

  assign frame_take = (transmit_state == T_HEADER2) && out_valid && !tx_frame_valid && !replay_stopping &&
                      (add_step == 2'd0);

  always_comb begin
    out_take = 1'b0;
    unique case (transmit_state)
      T_HEADER0: out_take = out_valid && offset_valid && !replay_stopping;
      T_HEADER1: out_take = out_valid && !replay_stopping;
      T_HEADER2: out_take = frame_take;
      default:   out_take = out_valid && tx_data_ready;
    endcase
  end

  // Read the staging buffer into a two-word pipeline, the RAM output and stage_data, which both hold their word
  // until the next stage takes it. stage_data loads only when empty, so that its enable comes from a flip-flop,
  // and a read waits until the RAM output has moved on. Reads are therefore at least two cycles apart, which is
  // twice the line rate, and the flag of committed words may be judged from the pointers of the previous cycle:
  // after a cycle without a read it can only have risen since.
  assign stage_load    = !out_valid;
  assign transmit_read = replay_enable && !flush && committed_waiting && !ram_valid;

  // Staging buffer
  assign stage_write       = record_write_q || replay_write;
  assign stage_write_data  = replay_write ? replay_data : record_write_data_q;
  assign stage_read_enable = transmit_read || stage_read;

  // Leave out the read-during-write bypass. Words are read only after they are reported or committed, and the
  // room checks keep the write pointer off the read pointer, so no cycle reads the address it writes.
  ram_sdp #(.WIDTH(32), .DEPTH(STAGE_WORDS), .READ_WRITE_CHECK(1'b0)) staging (
    .clk(clk),
    .write_enable(stage_write),
    .write_address(write_pointer[AW-1:0]),
    .write_data(stage_write_data),
    .read_enable(stage_read_enable),
    .read_address(read_pointer[AW-1:0]),
    .read_data(stage_ram_data)
  );

  // Register the block RAM output, whose clock-to-output delay leaves no room for logic. Outside replay the
  // register shows the word read by the log writer for one cycle and zero otherwise, so that the writer selects
  // the word of the four movers with a plain OR. The clear is synchronous and the register has no reset.
  logic stage_read_done;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      stage_read_done <= 1'b0;
    else
      stage_read_done <= stage_read;
  end

  always_ff @(posedge clk) begin
    if (!replay_enable && !stage_read_done)
      stage_data <= '0;
    else if (stage_load)
      stage_data <= stage_ram_data;
  end

  assign out_data = stage_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ram_valid         <= 1'b0;
      out_valid         <= 1'b0;
      committed_waiting <= 1'b0;
    end else if (!replay_enable || flush) begin
      ram_valid         <= 1'b0;
      out_valid         <= 1'b0;
      committed_waiting <= 1'b0;
    end else begin
      committed_waiting <= (commit_pointer != read_pointer);
      if (transmit_read)
        ram_valid <= 1'b1;
      else if (stage_load)
        ram_valid <= 1'b0;
      if (stage_load)
        out_valid <= ram_valid;
      else if (out_take)
        out_valid <= 1'b0;
    end
  end

  // Move the pointers, with the increments computed ahead of the late enables
  logic [AW:0] write_pointer_plus;
  logic [AW:0] read_pointer_plus;

  assign write_pointer_plus = write_pointer + 1'b1;
  assign read_pointer_plus  = read_pointer + 1'b1;

  always_comb begin
    read_pointer_next   = stage_read_enable ? read_pointer_plus : read_pointer;
    write_pointer_next  = stage_write ? write_pointer_plus : write_pointer;
    commit_pointer_next = commit_pointer;

    // Keep the commit pointer with the write pointer outside replay. A flush empties the buffer by moving the
    // read pointer up to the write pointer, because the walker writes nothing once a replay is stopping.
    if (!replay_enable || flush)
      commit_pointer_next = write_pointer;
    else if (replay_abort)
      write_pointer_next = commit_pointer;
    else if (replay_commit)
      commit_pointer_next = write_pointer_next;

    if (flush)
      read_pointer_next = write_pointer;
  end

  // Judge room from the current pointers, leaving room for the writes in flight. Record and replay never
  // overlap, so one comparison serves both with the limit of the running mode.
  assign used = write_pointer - read_pointer;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer      <= '0;
      commit_pointer     <= '0;
      read_pointer       <= '0;
      room               <= 1'b0;
    end else begin
      write_pointer      <= write_pointer_next;
      commit_pointer     <= commit_pointer_next;
      read_pointer       <= read_pointer_next;
      room               <= used <= (replay_enable ? REPLAY_ROOM_LIMIT : RECORD_ROOM_LIMIT);
    end
  end

  // Add the replay offset to the stamp in two halves with one 32-bit adder. The datapath shows the low half of
  // the offset while offset_phase is low and the high half while it is high, so the low half is added in a
  // cycle with offset_phase low and the high half with the carry in the next. The stamp words pass through a
  // shift register, so that the adder input needs no multiplexer either.
  assign add_low = (add_step == 2'd1) && !offset_phase;
  assign due_sum = {1'b0, stamp_shift_low} + {1'b0, offset_half} + 33'(add_step == 2'd2 && due_carry);

  // Transmit state machine
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      transmit_state   <= T_HEADER0;
      stamp_shift_high <= '0;
      stamp_shift_low  <= '0;
      add_step         <= '0;
      due_carry        <= 1'b0;
      due_low          <= '0;
      due_high         <= '0;
      transmit_words   <= '0;
      tx_frame_valid   <= 1'b0;
      tx_frame_due     <= '0;
      tx_frame_length  <= '0;
    end else begin
      if (frame_take) begin
        tx_frame_valid  <= 1'b1;
        tx_frame_due    <= {due_high, due_low};
        tx_frame_length <= out_data[LENGTH_LSB +: 14];
        transmit_words  <= out_data[REPLAY_WORDS_LSB +: 9];
      end else if (tx_frame_ready) begin
        tx_frame_valid <= 1'b0;
      end

      // Shift the stamp words in, low word first
      if (out_take && (transmit_state == T_HEADER0 || transmit_state == T_HEADER1))
        stamp_shift_high <= out_data;
      if ((out_take && (transmit_state == T_HEADER0 || transmit_state == T_HEADER1)) || add_low)
        stamp_shift_low <= stamp_shift_high;

      // Add the low half, then the high half
      if (add_low) begin
        due_low   <= due_sum[31:0];
        due_carry <= due_sum[32];
        add_step  <= 2'd2;
      end else if (add_step == 2'd2) begin
        due_high <= due_sum[31:0];
        add_step <= 2'd0;
      end

      if (flush) begin
        transmit_state <= T_HEADER0;
        add_step       <= 2'd0;
      end else if (out_take) begin
        unique case (transmit_state)
          T_HEADER0: begin
            transmit_state <= T_HEADER1;
          end
          T_HEADER1: begin
            add_step       <= 2'd1;
            transmit_state <= T_HEADER2;
          end
          T_HEADER2: begin
            transmit_state <= T_BODY;
          end
          default: begin
            if (tx_data_last)
              transmit_state <= T_HEADER0;
          end
        endcase
      end
    end
  end

  assign tx_data_valid = (transmit_state == T_BODY) && out_valid;
  assign tx_data       = out_data;
  assign tx_data_last  = (transmit_count == transmit_words);

  // Count the frame's words from one, like the body words of a record
  always_ff @(posedge clk) begin
    if (transmit_state != T_BODY)
      transmit_count <= 9'd1;
    else if (out_take)
      transmit_count <= transmit_count + 9'd1;
  end

  // Report idle a cycle late; the walker's done is delayed to match
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      replay_idle <= 1'b0;
    else
      replay_idle <= (read_pointer == write_pointer) && !ram_valid && !out_valid &&
                     (transmit_state == T_HEADER0) && !tx_frame_valid;
  end

endmodule
