// Receive frame FIFO with commit and rollback

module rx_frame_fifo #(
  parameter int DEPTH = 2048
) (
  input  logic        write_clk,
  input  logic        write_rst,
  input  logic        write_stage_rst,
  input  logic        frame_start,
  input  logic        word_valid,
  input  logic [31:0] word_data,
  input  logic        frame_end,
  input  logic        frame_keep,
  input  logic [63:0] frame_stamp,
  input  logic [13:0] frame_length,
  input  logic        frame_fcs_error,
  input  logic        frame_truncated,
  input  logic        drops_clear,
  input  logic        accepting,
  output logic        drop_event,

  input  logic        read_clk,
  input  logic        read_rst,
  output logic        rx_frame_valid,
  input  logic        rx_frame_ready,
  output logic [63:0] rx_frame_stamp,
  output logic [13:0] rx_frame_length,
  output logic        rx_frame_fcs_error,
  output logic        rx_frame_truncated,
  output logic [15:0] rx_frame_dropped,
  output logic        rx_data_valid,
  input  logic        rx_data_ready,
  output logic [31:0] rx_data,
  output logic        rx_data_last,
  output logic        rx_stopped
);

  localparam int AW = $clog2(DEPTH);
  localparam logic [AW:0] HEADER_WORDS = (AW + 1)'(3);

  // Count committed frames modulo a power of two above the most frames the FIFO can hold
  // A kept frame takes at least 19 words, its header and 64 bytes.
  localparam int CW = $clog2(DEPTH / 19 + 1);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] value);
    logic [AW:0] result;
    result[AW] = value[AW];
    for (int i = AW - 1; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  function automatic logic [CW-1:0] count_from_gray(input logic [CW-1:0] value);
    logic [CW-1:0] result;
    result[CW-1] = value[CW-1];
    for (int i = CW - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Write side, committed state
  // These registers are cleared only by write_rst, which is asserted together with the read side. A reset of
  // the staging logic alone therefore discards the frame in progress and leaves every committed frame readable.
  logic [AW:0] committed_pointer;
  logic [CW-1:0] commit_count;
  logic [CW-1:0] commit_count_gray;
  logic [15:0] pending_drops;
  logic [AW:0] read_pointer_gray;
  logic [AW:0] read_pointer_gray_sync;
  logic [AW:0] read_pointer_at_write;

  sync_bits #(.WIDTH(AW + 1)) read_pointer_sync (
    .clk(write_clk), .rst(write_rst), .async_in(read_pointer_gray), .sync_out(read_pointer_gray_sync)
  );

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst)
      read_pointer_at_write <= '0;
    else
      read_pointer_at_write <= from_gray(read_pointer_gray_sync);
  end

  // Write side, staging
  logic        in_frame;
  logic        overflow;
  logic [AW-1:0] frame_base;
  logic [AW:0] write_pointer;
  logic        header_busy;
  logic [1:0]  header_index;
  logic [AW-1:0] header_base;
  logic [AW:0] header_end;
  logic [2:0][31:0] header_word;

  logic        word_fits;
  logic        word_write;
  logic        header_write;
  logic        commit;
  logic        frame_overflowed;
  logic        drop_now;
  logic [AW:0] next_base;
  logic [AW:0] pointer_after_word;

  assign word_write         = in_frame && word_valid && !overflow && word_fits;
  assign frame_overflowed   = overflow || (in_frame && word_valid && !word_fits);
  assign pointer_after_word = write_pointer + (AW + 1)'(word_write);
  assign drop_now           = in_frame && frame_end && frame_keep && frame_overflowed;

  // Write header words when no data word needs the port
  assign header_write = header_busy && !word_write;
  assign commit       = header_write && header_index == 2'd2;

  // Stage a new frame behind the one still writing its header
  assign next_base = header_busy ? header_end : committed_pointer;

  always_ff @(posedge write_clk or posedge write_stage_rst) begin
    if (write_stage_rst) begin
      in_frame      <= 1'b0;
      overflow      <= 1'b0;
      frame_base    <= '0;
      write_pointer <= '0;
      header_busy   <= 1'b0;
      header_index  <= '0;
      header_base   <= '0;
      header_end    <= '0;
      header_word   <= '0;
      drop_event    <= 1'b0;
      word_fits     <= 1'b0;
    end else begin
      drop_event <= drop_now;

      // Check the space one cycle ahead
      // The check uses the pointer of the previous cycle. This is exact because the MAC delivers words at
      // least two cycles apart: four bytes per full word, at least one byte before a partial last word, and
      // four bytes after the start of a frame.
      word_fits <= (write_pointer - read_pointer_at_write) < (AW + 1)'(DEPTH);

      if (frame_start) begin
        in_frame      <= 1'b1;
        overflow      <= 1'b0;
        frame_base    <= next_base[AW-1:0];
        write_pointer <= next_base + HEADER_WORDS;
      end else begin
        write_pointer <= pointer_after_word;
        if (frame_overflowed)
          overflow <= 1'b1;
      end

      if (in_frame && frame_end) begin
        in_frame <= 1'b0;
        if (frame_keep && !frame_overflowed) begin
          header_busy    <= 1'b1;
          header_index   <= '0;
          header_base    <= frame_base;
          header_end     <= pointer_after_word;
          header_word[0] <= frame_stamp[31:0];
          header_word[1] <= frame_stamp[63:32];
          header_word[2] <= {pending_drops, frame_truncated, frame_fcs_error, frame_length};
        end
      end

      if (header_write) begin
        if (header_index == 2'd2)
          header_busy <= 1'b0;
        else
          header_index <= header_index + 1'b1;
      end
    end
  end

  // Commit whole frames
  // The pending drop count follows a commit or a drop one cycle later, which is safe because frame ends are at
  // least 65 cycles apart. This keeps the commit decision off the count's clock enables.
  logic commit_done;
  logic drop_done;

  always_ff @(posedge write_clk or posedge write_rst) begin
    if (write_rst) begin
      committed_pointer <= '0;
      commit_count      <= '0;
      commit_count_gray <= '0;
      commit_done       <= 1'b0;
      drop_done         <= 1'b0;
      pending_drops     <= '0;
    end else begin
      commit_done <= commit;
      drop_done   <= drop_now;

      if (commit) begin
        committed_pointer <= header_end;
        commit_count      <= commit_count + 1'b1;
        commit_count_gray <= (commit_count + 1'b1) ^ ((commit_count + 1'b1) >> 1);
      end

      if (commit_done || drops_clear)
        pending_drops <= '0;
      else if (drop_done && pending_drops != '1)
        pending_drops <= pending_drops + 1'b1;
    end
  end

  // Flag the write side stopped: no frame can be taken, and the last one has committed
  // A frame runs from frame_start through in_frame and header_busy to its commit without a gap. The flag rises
  // two cycles after the commit count has changed, so the read side sees the count first.
  logic write_stopped;

  always_ff @(posedge write_clk or posedge write_stage_rst) begin
    if (write_stage_rst)
      write_stopped <= 1'b1;
    else
      write_stopped <= !accepting && !frame_start && !in_frame && !header_busy && !commit_done;
  end

  // Storage
  logic          memory_write;
  logic [AW-1:0] memory_write_address;
  logic [31:0]   memory_write_data;
  logic          memory_read;
  logic [AW:0]   read_address;
  logic [31:0]   memory_data;

  assign memory_write         = word_write || header_write;
  assign memory_write_address = word_write ? write_pointer[AW-1:0]
                                           : header_base + AW'(header_index);
  assign memory_write_data    = word_write ? word_data : header_word[header_index];

  ram_sdp_dc #(.WIDTH(32), .DEPTH(DEPTH)) storage (
    .write_clk(write_clk),
    .write_enable(memory_write),
    .write_address(memory_write_address),
    .write_data(memory_write_data),
    .read_clk(read_clk),
    .read_enable(memory_read),
    .read_address(read_address[AW-1:0]),
    .read_data(memory_data)
  );

  // Read side
  // Every RAM word is first taken into memory_word, a single register beside the RAM, because the RAM's
  // clock-to-output delay leaves no time to reach registers further away. Each read carries a tag through the
  // two stages that says where its word goes: the descriptor registers, or a four-word output buffer. Neither
  // ready input reaches the RAM read enable.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_HEADER,
    READ_LENGTH,
    READ_DATA
  } read_state_t;

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_STAMP_LOW,
    TAG_STAMP_HIGH,
    TAG_STATUS,
    TAG_DATA
  } read_tag_t;

  read_state_t read_state;
  read_tag_t   issue_tag;
  read_tag_t   memory_tag;
  read_tag_t   word_tag;
  logic [CW-1:0] commit_count_gray_sync;
  logic [CW-1:0] commit_count_at_read;
  logic [CW-1:0] frames_started;
  logic        frame_waiting;
  logic        descriptor_held;
  logic [2:0]  header_count;
  logic [11:0] words_left;
  logic        words_pending;
  logic        first_word;
  logic        start_header;
  logic        data_read;
  logic        memory_first;
  logic        memory_last;
  logic [31:0] memory_word;
  logic        word_first;
  logic        word_last;
  logic [2:0]  buffer_fill;
  logic [1:0]  buffer_write_slot;
  logic [1:0]  buffer_read_slot;
  logic        buffer_pop;
  logic        buffer_push;

  sync_bits #(.WIDTH(CW)) commit_count_sync (
    .clk(read_clk), .rst(read_rst), .async_in(commit_count_gray), .sync_out(commit_count_gray_sync)
  );

  // Report the port stopped once the write side has stopped and every committed frame has been presented
  // Delay the synchronized flag by two cycles, so that the commit count it follows has reached
  // commit_count_at_read even if its synchronizer resolved a cycle late.
  logic       write_stopped_sync;
  logic [1:0] write_stopped_delay;

  sync_bits #(.WIDTH(1)) write_stopped_crossing (
    .clk(read_clk), .rst(read_rst), .async_in(write_stopped), .sync_out(write_stopped_sync)
  );

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      write_stopped_delay <= '0;
      rx_stopped          <= 1'b0;
    end else begin
      write_stopped_delay <= {write_stopped_delay[0], write_stopped_sync};
      rx_stopped          <= write_stopped_delay[1] && read_state == READ_IDLE
                             && commit_count_at_read == frames_started;
    end
  end

  // Start the next header once the previous descriptor has been taken
  // frame_waiting is one cycle old. That is safe, because after a header starts the read side spends at least
  // twenty cycles on the frame before it can start another.
  assign start_header = read_state == READ_IDLE && frame_waiting && !rx_frame_valid && !descriptor_held;

  // Read a data word only if the buffer will have room for it
  assign buffer_pop  = rx_data_valid && rx_data_ready;
  assign buffer_push = word_tag == TAG_DATA;
  assign data_read   = read_state == READ_DATA && words_pending &&
                       buffer_fill + 3'(memory_tag == TAG_DATA) + 3'(word_tag == TAG_DATA) <= 3'd3;

  always_comb begin
    if (start_header)
      issue_tag = TAG_STAMP_LOW;
    else if (read_state == READ_HEADER && header_count == 3'd1)
      issue_tag = TAG_STAMP_HIGH;
    else if (read_state == READ_HEADER && header_count == 3'd2)
      issue_tag = TAG_STATUS;
    else if (data_read)
      issue_tag = TAG_DATA;
    else
      issue_tag = TAG_NONE;
  end

  assign memory_read = issue_tag != TAG_NONE;

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      read_state           <= READ_IDLE;
      commit_count_at_read <= '0;
      frames_started       <= '0;
      frame_waiting        <= 1'b0;
      descriptor_held      <= 1'b0;
      header_count         <= '0;
      words_left           <= '0;
      words_pending        <= 1'b0;
      first_word           <= 1'b0;
      read_address         <= '0;
      read_pointer_gray    <= '0;
      memory_tag           <= TAG_NONE;
      memory_first         <= 1'b0;
      memory_last          <= 1'b0;
      memory_word          <= '0;
      word_tag             <= TAG_NONE;
      word_first           <= 1'b0;
      word_last            <= 1'b0;
      rx_frame_valid       <= 1'b0;
      rx_frame_stamp       <= '0;
      rx_frame_length      <= '0;
      rx_frame_fcs_error   <= 1'b0;
      rx_frame_truncated   <= 1'b0;
      rx_frame_dropped     <= '0;
    end else begin
      commit_count_at_read <= count_from_gray(commit_count_gray_sync);
      frame_waiting        <= commit_count_at_read != frames_started;

      if (memory_read) begin
        read_address      <= read_address + 1'b1;
        read_pointer_gray <= to_gray(read_address + 1'b1);
      end

      // Move each word and its tag one stage on
      memory_tag   <= issue_tag;
      memory_first <= data_read && first_word;
      memory_last  <= data_read && words_left == 12'd1;
      if (memory_tag != TAG_NONE)
        memory_word <= memory_data;
      word_tag   <= memory_tag;
      word_first <= memory_first;
      word_last  <= memory_last;

      // Fill the descriptor, and present it together with the frame's first data word
      case (word_tag)
        TAG_STAMP_LOW:  rx_frame_stamp[31:0]  <= memory_word;
        TAG_STAMP_HIGH: rx_frame_stamp[63:32] <= memory_word;
        TAG_STATUS: begin
          descriptor_held    <= 1'b1;
          rx_frame_length    <= memory_word[13:0];
          rx_frame_fcs_error <= memory_word[14];
          rx_frame_truncated <= memory_word[15];
          rx_frame_dropped   <= memory_word[31:16];
        end
        default: ;
      endcase

      if ((buffer_push && word_first) || (read_state == READ_LENGTH && rx_frame_length == '0)) begin
        rx_frame_valid  <= 1'b1;
        descriptor_held <= 1'b0;
      end else if (rx_frame_ready) begin
        rx_frame_valid <= 1'b0;
      end

      case (read_state)
        READ_IDLE: begin
          if (start_header) begin
            read_state     <= READ_HEADER;
            header_count   <= 3'd1;
            frames_started <= frames_started + 1'b1;
          end
        end

        // Issue the other two header words, then wait for the status word to reach its register
        READ_HEADER: begin
          header_count <= header_count + 1'b1;
          if (header_count == 3'd4)
            read_state <= READ_LENGTH;
        end

        READ_LENGTH: begin
          words_left    <= 12'((rx_frame_length + 14'd3) >> 2);
          words_pending <= rx_frame_length != '0;
          first_word    <= 1'b1;
          if (rx_frame_length == '0)
            read_state <= READ_IDLE;
          else
            read_state <= READ_DATA;
        end

        READ_DATA: begin
          if (data_read) begin
            words_left    <= words_left - 1'b1;
            words_pending <= words_left != 12'd1;
            first_word    <= 1'b0;
            if (words_left == 12'd1)
              read_state <= READ_IDLE;
          end
        end

        default: read_state <= READ_IDLE;
      endcase
    end
  end

  // Output buffer, four slots used in turn
  (* ram_style = "distributed" *) logic [32:0] buffer [4];

  always_ff @(posedge read_clk) begin
    if (buffer_push)
      buffer[buffer_write_slot] <= {word_last, memory_word};
  end

  always_ff @(posedge read_clk or posedge read_rst) begin
    if (read_rst) begin
      buffer_fill       <= '0;
      buffer_write_slot <= '0;
      buffer_read_slot  <= '0;
    end else begin
      if (buffer_push)
        buffer_write_slot <= buffer_write_slot + 1'b1;

      if (buffer_pop)
        buffer_read_slot <= buffer_read_slot + 1'b1;

      buffer_fill <= buffer_fill + 3'(buffer_push) - 3'(buffer_pop);
    end
  end

  logic [32:0] buffer_head;

  // Gate the last flag, because the LUT RAM has no reset and a four-state run would show it unknown
  assign buffer_head   = buffer[buffer_read_slot];
  assign rx_data_valid = buffer_fill != '0;
  assign rx_data_last  = rx_data_valid && buffer_head[32];
  assign rx_data       = buffer_head[31:0];

endmodule
