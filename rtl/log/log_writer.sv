// Log writer

module log_writer
  import recorder_pkg::*;
  import log_pkg::*;
#(
  parameter int BURST_BUFFER_WORDS = 512,
  parameter int ORDER_QUEUE        = 128,
  // Override the package's ring size in reduced builds; it must be a power of two up to 4,096
  /* verilator lint_off VARHIDDEN */
  parameter int RING_PAGES         = recorder_pkg::RING_PAGES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic         clk,
  input  logic         rst,

  // Record control
  input  logic         record_start,
  input  logic [31:0]  recording,
  input  logic         record_stop,
  output logic         record_active,
  output logic         record_stopped,
  output logic         record_enable,

  // Port movers
  input  logic         mover_idle [PORTS],
  input  logic         frame_waiting [PORTS],
  input  logic         record_complete [PORTS],
  input  logic [8:0]   record_words [PORTS],
  output logic         queue_room,
  output logic         stage_read [PORTS],
  input  logic [31:0]  stage_data [PORTS],

  // SDRAM ring port
  output logic         ring_request_valid,
  input  logic         ring_request_ready,
  output logic         ring_request_write,
  output logic [17:0]  ring_request_burst,
  output logic         ring_write_valid,
  input  logic         ring_write_ready,
  output logic [31:0]  ring_write_data,
  input  logic         ring_write_done,
  input  logic         ring_read_valid,
  output logic         ring_read_ready,
  input  logic [31:0]  ring_read_data,
  input  logic         ring_read_last,

  // Flash manager
  output logic         page_close_valid,
  input  logic         page_close_ready,
  output page_header_t page_close_header,
  output logic [11:0]  page_close_slot,
  input  logic [31:0]  ring_tail_page,

  // Counters
  output logic [31:0]  records_logged,
  output logic [31:0]  pages_closed
);

  localparam int BW = $clog2(BURST_BUFFER_WORDS);
  localparam logic [11:0] SLOT_MASK = 12'(RING_PAGES - 1);
  localparam int OW = $clog2(ORDER_QUEUE);
  localparam logic [11:0] LAST_WORD = 12'(SLOT_WORDS - 1);
  localparam logic [BW:0] CREDIT_LIMIT = (BW + 1)'(BURST_BUFFER_WORDS - 12);

  // The page being requested is never more than RING_PAGES ahead of ring_tail_page and never behind it, so its
  // distance fits one bit more than the slot number, and that bit alone tells a full ring
  localparam int DW = $clog2(RING_PAGES) + 1;

  // The writer never reads the ring
  logic unused_read;
  assign unused_read        = ring_read_valid ^ ring_read_last ^ (^ring_read_data) ^ (^ring_tail_page[31:DW]);
  assign ring_read_ready    = 1'b0;
  assign ring_request_write = 1'b1;

  typedef enum logic [1:0] {
    W_IDLE,
    W_RUN,
    W_CLOSE,
    W_FINISH
  } writer_state_t;

  writer_state_t state;
  logic          stopping;
  logic          drained;
  logic          drained_seen;

  // Completion order. Each entry holds the ports whose records completed in one cycle and the body words of
  // each record.
  typedef struct packed {
    logic [PORTS-1:0]      mask;
    logic [PORTS-1:0][8:0] words;
  } order_entry_t;

  order_entry_t     complete_entry;
  order_entry_t     queue_entry;
  order_entry_t     order_entry;
  logic             queue_valid;
  logic             queue_pop;
  logic             order_valid;
  logic             order_pop;
  logic [PORTS-1:0] order_mask;
  logic [PORTS-1:0] order_done;
  logic [PORTS-1:0] order_pending;
  logic [PORTS-1:0] pick_onehot;
  logic [1:0]       pick_port;
  logic             pick;
  logic [OW:0]      order_count;

  always_comb begin
    for (int n = 0; n < PORTS; n++) begin
      complete_entry.mask[n]  = record_complete[n];
      complete_entry.words[n] = record_words[n];
    end
  end

  sync_fifo #(.WIDTH($bits(order_entry_t)), .DEPTH(ORDER_QUEUE)) order_queue (
    .clk(clk),
    .rst(rst),
    .write_valid(complete_entry.mask != '0),
    .write_ready(),
    .write_data(complete_entry),
    .read_valid(queue_valid),
    .read_ready(queue_pop),
    .read_data(queue_entry),
    .count(order_count)
  );

  // Take the head entry from the block RAM into a register, so that the pick starts at flip-flops. The entry
  // is replaced one cycle after its last pick, from a registered pop, to keep the pick out of the block RAM
  // enable. No pick can fall in that cycle, because a pick waits until the record picked before is taken.
  logic order_popped;

  assign queue_pop  = !order_valid || order_popped;
  assign order_mask = order_entry.mask;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      order_valid  <= 1'b0;
      order_popped <= 1'b0;
    end else begin
      order_popped <= order_pop;
      if (queue_pop)
        order_valid <= queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop)
      order_entry <= queue_entry;
  end

  // Pick the lowest pending port of the oldest completion
  logic       next_valid;
  logic [1:0] next_port;
  logic [8:0] next_words;
  logic       take_next;

  assign order_pending = order_mask & ~order_done;

  always_comb begin
    pick_port = 2'd0;
    for (int n = PORTS - 1; n >= 0; n--)
      if (order_pending[n])
        pick_port = 2'(n);
    pick_onehot = PORTS'(1) << pick_port;
  end

  assign pick      = (state == W_RUN) && order_valid && !next_valid;
  assign order_pop = pick && (order_pending == pick_onehot);

  // Let the movers take frames while the queue has room for two more records of every mover. A mover takes a
  // frame only when it has none in progress, and a frame makes at most two records (a drop marker and the frame).
  // The movers see this flag two cycles late, in which at most two entries arrive, so the queue never holds more
  // than QUEUE_LIMIT + 2 + 2 x PORTS entries.
  localparam logic [OW:0] QUEUE_LIMIT = (OW + 1)'(ORDER_QUEUE - 2 * PORTS - 3);

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      queue_room <= 1'b0;
    else
      queue_room <= order_count <= QUEUE_LIMIT;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      order_done <= '0;
      next_valid <= 1'b0;
      next_port  <= '0;
      next_words <= '0;
    end else begin
      if (pick) begin
        next_valid <= 1'b1;
        next_port  <= pick_port;
        next_words <= order_entry.words[pick_port];
        order_done <= order_pop ? '0 : (order_done | pick_onehot);
      end else if (take_next) begin
        next_valid <= 1'b0;
      end
    end
  end

  // Sequencer state
  logic [11:0] position;
  logic [11:0] position_after;
  logic        position_low;
  logic        position_room;
  logic        position_last;
  logic        header_phase;
  logic        header_last;
  logic        header_ready;
  logic        current_active;
  logic [1:0]  current_port;
  logic [8:0]  current_words;
  logic [8:0]  current_count;
  logic        current_last;
  logic [1:0]  current_index;
  logic        credit_ok;
  logic        closing_full;
  logic        page_pending;
  logic        page_end_hold;
  logic [15:0] close_used;

  logic        emit;
  logic        emit_current;
  logic        emit_read;
  logic        emit_hold;
  logic [1:0]  emit_port;
  logic [1:0]  emit_index;
  logic        emit_close;

  // Pipeline stages behind the sequencer
  logic        read_valid;
  logic        read_read;
  logic        read_hold;
  logic        read_to_hold;
  logic [1:0]  read_port;
  logic [1:0]  read_index;
  logic        read_page_last;
  logic        read_close;
  logic [11:0] read_position;

  logic        s1_valid;
  logic        s1_read;
  logic        s1_hold;
  logic        s2_hold;
  logic        s1_to_hold;
  logic [1:0]  s1_index;
  logic        s1_page_last;
  logic        s1_close;
  logic [11:0] s1_position;

  logic        s2_valid;
  logic        s2_read;
  logic        s2_to_hold;
  logic [1:0]  s2_index;
  logic        s2_page_last;
  logic        s2_close;
  logic [11:0] s2_position;

  logic        s3_valid;
  logic        s3_read;
  logic        s3_to_hold;
  logic [1:0]  s3_index;
  logic        s3_page_last;
  logic        s3_close;
  logic [11:0] s3_position;
  logic [31:0] s3_data;

  // Hold the last data word of a page until the previous page has been handed over
  assign position_after = position + 12'd1;
  assign page_end_hold  = position_last && page_pending;

  // Count the words copied after the take of a record. The count has no reset and restarts with each take, so it
  // needs no multiplexer.
  always_ff @(posedge clk) begin
    if (take_next)
      current_count <= '0;
    else if (emit_current)
      current_count <= current_count + 9'd1;
  end

  // Choose the word to emit. A page's data area is emitted from word 16 to word 4095, words 16 to 63 going to
  // the hold buffer, and then its first burst: the header from the hold buffer and the held words.
  always_comb begin
    emit         = 1'b0;
    emit_current = 1'b0;
    emit_read    = 1'b0;
    emit_hold    = 1'b0;
    emit_port  = current_port;
    emit_index = current_index;
    emit_close = 1'b0;
    take_next  = 1'b0;

    if ((state == W_RUN || state == W_CLOSE) && credit_ok && !page_end_hold) begin
      if (header_phase) begin
        emit      = header_ready;
        emit_hold = header_ready;
      end else if (current_active) begin
        emit         = 1'b1;
        emit_current = 1'b1;
        emit_read    = 1'b1;
      end else if (state == W_CLOSE) begin
        emit       = 1'b1;
        emit_close = 1'b1;
      end else if (next_valid) begin
        emit = 1'b1;
        if (position_room) begin
          emit_read  = 1'b1;
          emit_port  = next_port;
          emit_index = 2'd0;
          take_next  = 1'b1;
        end
      end
    end
  end

  // Read the staging buffers from a register, one cycle after the emit decision
  always_comb begin
    for (int n = 0; n < PORTS; n++)
      stage_read[n] = read_read && (read_port == 2'(n));
  end

  // Wait for every frame already committed before the close
  always_comb begin
    drained = stopping && (state == W_RUN) && !next_valid && !current_active && (order_count == '0) &&
              !order_valid && !header_phase;
    for (int n = 0; n < PORTS; n++)
      if (!mover_idle[n] || frame_waiting[n])
        drained = 1'b0;
  end

  assign record_enable  = (state == W_RUN) && !drained_seen;
  assign record_active  = (state != W_IDLE);

  // Burst buffer
  logic            fifo_write_valid;
  logic [31:0]     fifo_write_data;
  logic            fifo_read_valid;
  logic            fifo_read_ready;
  logic [31:0]     fifo_read_data;

  sync_fifo #(.WIDTH(32), .DEPTH(BURST_BUFFER_WORDS)) burst_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(fifo_write_valid),
    .write_ready(),
    .write_data(fifo_write_data),
    .read_valid(fifo_read_valid),
    .read_ready(fifo_read_ready),
    .read_data(fifo_read_data),
    .count()
  );

  // Page header engine
  logic        header_busy;
  logic [5:0]  header_count;
  logic [31:0] header_word;
  logic [1:0]  header_byte;
  logic        header_byte_valid;
  logic        header_word_write;
  logic [3:0]  header_word_index;
  logic [7:0]  crc_data;
  logic        crc_data_valid;
  logic [31:0] crc;
  logic        header_write;
  logic [3:0]  header_write_index;
  logic [31:0] header_write_data;

  // Hold buffer for the first burst of a page. The header engine's words join the copy pipeline at its last
  // stage, which is empty while the sequencer waits for the engine, so they take the same write path as words
  // 16 to 63.
  logic        out_hold_valid;
  logic [5:0]  out_hold_address;
  logic        hold_write;
  logic [5:0]  hold_write_address;
  logic [31:0] hold_write_data;
  logic [31:0] hold_read_data;
  logic [31:0] hold_data;

  assign hold_write         = out_hold_valid;
  assign hold_write_address = out_hold_address;
  assign hold_write_data    = fifo_write_data;

  ram_sdp #(.WIDTH(32), .DEPTH(BURST_WORDS), .READ_WRITE_CHECK(1'b0)) hold_buffer (
    .clk(clk),
    .write_enable(hold_write),
    .write_address(hold_write_address),
    .write_data(hold_write_data),
    .read_enable(1'b1),
    .read_address(read_position[5:0]),
    .read_data(hold_read_data)
  );

  // Show a header word for one cycle when the engine writes it, and zero otherwise
  always_ff @(posedge clk) begin
    if (!header_word_write)
      header_write_data <= '0;
    else
      header_write_data <= header_word;
  end

  // Register the block RAM output, like the staging buffers
  always_ff @(posedge clk) begin
    hold_data <= hold_read_data;
  end

  // Page header tracking
  logic [31:0]  page_number;
  logic [31:0]  recording_number;
  logic [15:0]  page_first;
  // At most 16,320 / 12 = 1,360 records start in one page
  logic [10:0]  page_count;
  logic         page_has_stamp;
  logic [63:0]  page_min;
  logic [63:0]  page_max;
  logic [31:0]  stamp_low;
  logic         stamp_pending;
  logic         stamp_applied;
  logic         stamp_less;
  logic         stamp_greater;
  logic         close_mark;
  logic         close_mark_early;
  logic [63:0]  pending_stamp;
  logic         close_pending;
  logic         close_pending_early;
  logic [7:0]   header_check;
  logic [63:0]  record_stamp;
  logic [31:0]  word_out;
  page_header_t closing_header;

  assign record_stamp = {s3_data, stamp_low};

  // Order stamps modulo 2^64 by the sign bit of first - second
  function automatic logic time_before(input logic [63:0] first, input logic [63:0] second);
    return first[63] ^ second[63] ^ (first[62:0] < second[62:0]);
  endfunction

  // Insert the header check into header word 2
  always_comb begin
    word_out = s3_data;
    if (s3_read && s3_index == 2'd2)
      word_out = {header_check ^ crc8_spread({8'h00, s3_data[23:0]}, CHECK_MASKS_WORD2), s3_data[23:0]};
  end

  // Track the first record and the stamp range of the open page. These registers have no reset of their own:
  // a recording start clears them, and each has a single data source, so the closing header takes them without
  // a multiplexer. At a page close the range restarts at the last stamp taken, which is the stamp of the record
  // that continues into the next page, and the first record restarts at 0xFFFF.
  logic recording_begins;
  logic first_taken;
  logic stamp_taken;

  assign recording_begins = record_start && (state == W_IDLE);
  assign first_taken      = s3_valid && s3_read && (s3_index == 2'd0) && (page_count == '0);
  assign stamp_taken      = s3_valid && s3_read && (s3_index == 2'd1);

  always_ff @(posedge clk) begin
    if (recording_begins || close_pending)
      page_first <= 16'hFFFF;
    else if (first_taken)
      page_first <= {2'b00, s3_position, 2'b00};

    if (recording_begins)
      pending_stamp <= '0;
    else if (stamp_taken)
      pending_stamp <= record_stamp;

    if (recording_begins)
      page_min <= '0;
    else if ((stamp_applied && (!page_has_stamp || stamp_less)) || close_pending)
      page_min <= pending_stamp;

    if (recording_begins)
      page_max <= '0;
    else if ((stamp_applied && (!page_has_stamp || stamp_greater)) || close_pending)
      page_max <= pending_stamp;
  end

  // Ring requests and write data
  logic [5:0]  fill_count;
  logic [3:0]  bursts_ready;
  logic        burst_filled;
  logic        request_accept;
  logic [DW+5:0] request_count;
  logic [DW-1:0] request_page_distance;
  logic        tail_ok;
  logic [3:0]  granted_bursts;
  logic        granted_any;
  logic [3:0]  granted_bursts_next;
  logic [5:0]  sent_index;
  logic [BW:0] buffer_count;
  logic        write_accept;
  logic [5:0]  done_count;
  logic [1:0]  pages_written;
  logic [5:0]  request_burst_index;

  assign burst_filled          = fifo_write_valid && (fill_count == 6'd63);
  assign request_accept        = ring_request_valid && ring_request_ready;
  assign request_page_distance = request_count[DW+5:6] - ring_tail_page[DW-1:0];
  assign tail_ok               = !request_page_distance[DW-1];
  assign ring_request_burst    = {12'(request_count[DW+5:6]) & SLOT_MASK, request_burst_index};
  assign fifo_read_ready       = granted_any && (!ring_write_valid || ring_write_ready);
  assign granted_bursts_next   = granted_bursts + 4'(request_accept) - 4'(write_accept && sent_index == 6'd63);
  assign write_accept          = fifo_read_valid && fifo_read_ready;

  // Count the pages, the records of the open page and the requested bursts, and run the page header CRC. These
  // registers have no reset of their own: a recording start or a page close sets them before any use, which the
  // flip-flops take without a LUT.
  always_ff @(posedge clk) begin
    if (recording_begins)
      page_number <= '0;
    else if (close_pending)
      page_number <= page_number + 32'd1;

    if (recording_begins || close_pending)
      page_count <= '0;
    else if (s3_valid && s3_read && s3_index == 2'd0)
      page_count <= page_count + 11'd1;

    if (recording_begins)
      request_count <= '0;
    else if (ring_request_valid && ring_request_ready)
      request_count <= request_count + 1'b1;

    if (close_pending)
      crc <= '1;
    else if (crc_data_valid)
      crc <= crc32_byte(crc, crc_data);

    // Keep the used bytes of a full page, and take the position when the drain is seen. No full page closes
    // after that, because the drain waits for the header burst of the page before.
    if (recording_begins || close_pending)
      close_used <= 16'(PAGE_BYTES);
    else if (drained_seen)
      close_used <= {2'b00, position, 2'b00};
  end

  assign page_close_header = closing_header;
  assign page_close_slot   = closing_header.page_number[11:0] & SLOT_MASK;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= W_IDLE;
      stopping         <= 1'b0;
      drained_seen     <= 1'b0;
      record_stopped   <= 1'b0;
      position         <= 12'(PAGE_HEADER_WORDS);
      position_low     <= 1'b1;
      position_room    <= 1'b1;
      position_last    <= 1'b0;
      header_phase     <= 1'b0;
      header_last      <= 1'b0;
      header_ready     <= 1'b0;
      current_active   <= 1'b0;
      current_port     <= '0;
      current_words    <= '0;
      current_last     <= 1'b0;
      current_index    <= '0;
      credit_ok        <= 1'b0;
      read_valid       <= 1'b0;
      read_read        <= 1'b0;
      read_hold        <= 1'b0;
      read_to_hold     <= 1'b0;
      read_port        <= '0;
      read_index       <= '0;
      read_page_last   <= 1'b0;
      read_close       <= 1'b0;
      read_position    <= '0;
      s1_valid         <= 1'b0;
      s1_read          <= 1'b0;
      s1_hold          <= 1'b0;
      s2_hold          <= 1'b0;
      s1_to_hold       <= 1'b0;
      s1_index         <= '0;
      s1_page_last     <= 1'b0;
      s1_close         <= 1'b0;
      s1_position      <= '0;
      s2_valid         <= 1'b0;
      s2_read          <= 1'b0;
      s2_to_hold       <= 1'b0;
      s2_index         <= '0;
      s2_page_last     <= 1'b0;
      s2_close         <= 1'b0;
      s2_position      <= '0;
      s3_valid         <= 1'b0;
      s3_read          <= 1'b0;
      s3_to_hold       <= 1'b0;
      s3_index         <= '0;
      s3_page_last     <= 1'b0;
      s3_close         <= 1'b0;
      s3_position      <= '0;
      s3_data          <= '0;
      fifo_write_valid <= 1'b0;
      fifo_write_data  <= '0;
      out_hold_valid   <= 1'b0;
      out_hold_address <= '0;
      header_busy      <= 1'b0;
      header_count     <= '0;
      header_word      <= '0;
      header_byte      <= '0;
      header_byte_valid <= 1'b0;
      header_word_write <= 1'b0;
      header_word_index <= '0;
      crc_data         <= '0;
      crc_data_valid   <= 1'b0;
      header_write     <= 1'b0;
      header_write_index <= '0;
      recording_number <= '0;
      page_has_stamp   <= 1'b0;
      stamp_low        <= '0;
      stamp_pending    <= 1'b0;
      stamp_applied    <= 1'b0;
      stamp_less       <= 1'b0;
      stamp_greater    <= 1'b0;
      close_mark       <= 1'b0;
      close_mark_early <= 1'b0;
      close_pending    <= 1'b0;
      close_pending_early <= 1'b0;
      header_check     <= '0;
      closing_full     <= 1'b0;
      page_pending     <= 1'b0;
      closing_header   <= '0;
      page_close_valid <= 1'b0;
      fill_count       <= '0;
      bursts_ready     <= '0;
      request_burst_index <= 6'd1;
      ring_request_valid <= 1'b0;
      granted_bursts   <= '0;
      granted_any      <= 1'b0;
      sent_index       <= '0;
      buffer_count     <= '0;
      ring_write_valid <= 1'b0;
      ring_write_data  <= '0;
      done_count       <= '0;
      pages_written    <= '0;
      records_logged   <= '0;
      pages_closed     <= '0;
    end else begin
      // Count the buffer's words from the registered pushes and pops, and judge the credit from the count of
      // the previous cycle, which the limit leaves room for
      buffer_count <= buffer_count + (BW + 1)'(fifo_write_valid) - (BW + 1)'(write_accept);
      credit_ok    <= buffer_count <= CREDIT_LIMIT;

      // Start and stop
      if (record_start && state == W_IDLE) begin
        state            <= W_RUN;
        stopping         <= 1'b0;
        record_stopped   <= 1'b0;
        position         <= 12'(PAGE_HEADER_WORDS);
        position_low     <= 1'b1;
        position_room    <= 1'b1;
        position_last    <= 1'b0;
        header_phase     <= 1'b0;
        header_last      <= 1'b0;
        recording_number <= recording;
        page_has_stamp   <= 1'b0;
        request_burst_index <= 6'd1;
        done_count       <= '0;
        pages_written    <= '0;
        records_logged   <= '0;
        pages_closed     <= '0;
      end else if (record_stop && state == W_RUN) begin
        stopping <= 1'b1;
      end

      // Close one cycle after the drain is seen, with the movers already held
      drained_seen <= drained && !drained_seen;
      if (drained_seen)
        state <= W_CLOSE;

      // Sequencer
      // Keep the position flags registered to shorten the emit decision
      if (emit) begin
        position      <= position_after;
        position_low  <= position_after < 12'(BURST_WORDS);
        position_room <= position_after <= 12'(SLOT_WORDS - HEADER_WORDS);
        position_last <= !header_phase && (position_after == LAST_WORD);
        header_last   <= header_phase && (position_after == 12'(BURST_WORDS - 1));

        // Turn from the last data word to the first burst
        if (position_last) begin
          header_phase <= 1'b1;
          position     <= '0;
          page_pending <= 1'b1;
        end

        // Turn from the first burst to the data area of the next page
        if (header_last) begin
          header_phase  <= 1'b0;
          header_ready  <= 1'b0;
          position      <= 12'(PAGE_HEADER_WORDS);
          position_low  <= 1'b1;
          position_room <= 1'b1;
          if (state == W_CLOSE)
            state <= W_FINISH;
        end
      end

      // Copy a record of body words + 3 words: word 0 with the take, then words 1 on, the last one when the
      // count of words after the header's second word equals the body words
      if (take_next) begin
        current_active <= 1'b1;
        current_port   <= next_port;
        current_words  <= next_words;
        current_last   <= 1'b0;
        current_index  <= 2'd1;
      end else if (emit_current) begin
        current_last  <= (current_count == current_words);
        current_index <= (current_index == 2'd3) ? 2'd3 : current_index + 2'd1;
        if (current_last)
          current_active <= 1'b0;
      end

      // Issue the staging read
      read_valid     <= emit;
      read_read      <= emit_read;
      read_hold      <= emit_hold;
      read_to_hold   <= !header_phase && position_low;
      read_port      <= emit_port;
      read_index     <= emit_index;
      read_page_last <= emit && position_last;
      read_close     <= emit_close;
      read_position  <= position;

      // Staging read in flight
      s1_valid     <= read_valid;
      s1_read      <= read_read;
      s1_hold      <= read_hold;
      s2_hold      <= s1_hold;
      s1_to_hold   <= read_to_hold;
      s1_index     <= read_index;
      s1_page_last <= read_page_last;
      s1_close     <= read_close;
      s1_position  <= read_position;

      // Wait for the registered staging word
      s2_valid     <= s1_valid;
      s2_read      <= s1_read;
      s2_to_hold   <= s1_to_hold;
      s2_index     <= s1_index;
      s2_page_last <= s1_page_last;
      s2_close     <= s1_close;
      s2_position  <= s1_position;

      // Select the staging word
      s3_valid     <= s2_valid || header_write;
      s3_read      <= s2_read;
      s3_to_hold   <= s2_to_hold || header_write;
      s3_index     <= s2_index;
      s3_page_last <= s2_page_last;
      s3_close     <= s2_close;
      s3_position  <= {s2_position[11:6], header_write ? {2'b00, header_write_index} : s2_position[5:0]};
      s3_data      <= stage_data[0] | stage_data[1] | stage_data[2] | stage_data[3] | ({32{s2_hold}} & hold_data) |
                      header_write_data;

      // Write the burst buffer, or the hold buffer for words 16 to 63
      fifo_write_valid <= s3_valid && !s3_to_hold;
      out_hold_valid   <= s3_valid && s3_to_hold;
      out_hold_address <= s3_position[5:0];
      fifo_write_data  <= word_out;

      // Track the page header fields
      if (s3_valid && s3_read && s3_index == 2'd0) begin
        header_check   <= crc8_spread(s3_data, CHECK_MASKS_WORD0);
        stamp_low      <= s3_data;
        records_logged <= records_logged + 32'd1;
      end

      if (s3_valid && s3_read && s3_index == 2'd1)
        header_check <= header_check ^ crc8_spread(s3_data, CHECK_MASKS_WORD1);

      // Compare a record's stamp with the page range one cycle after its second word, and take it into the
      // range one cycle later. Records are at least four words apart, so the range is current for the next one.
      stamp_pending <= stamp_taken;
      stamp_applied <= stamp_pending;
      stamp_less    <= time_before(pending_stamp, page_min);
      stamp_greater <= time_before(page_max, pending_stamp);
      if (stamp_applied)
        page_has_stamp <= 1'b1;

      // Close the page two cycles after its last word, once the last stamp has been taken. The next page
      // starts with its header area, so no record word arrives meanwhile.
      close_mark          <= s3_valid && s3_page_last;
      close_mark_early    <= s3_close;
      close_pending       <= close_mark;
      close_pending_early <= close_mark_early;
      if (close_pending) begin
        closing_full                  <= 1'b1;
        closing_header.page_number    <= page_number;
        closing_header.recording      <= recording_number;
        closing_header.first_record   <= page_first;
        closing_header.used_bytes     <= close_used;
        closing_header.record_count   <= 16'(page_count);
        closing_header.flags          <= close_pending_early ?
                                         16'((1 << PAGE_FLAG_CLOSED_EARLY) | (1 << PAGE_FLAG_LAST)) : 16'h0000;
        closing_header.min_stamp      <= page_min;
        closing_header.max_stamp      <= page_max;
        page_has_stamp                <= 1'b0;
      end

      // Build the header of the closed page in the hold buffer. The engine takes one byte per cycle into the
      // CRC, writes each word when it selects the word's first byte, and writes the CRC word after the last byte.
      if (close_pending) begin
        header_busy  <= 1'b1;
        header_count <= '0;
      end else if (header_busy) begin
        header_count <= header_count + 6'd1;
        if (header_count == 6'd63) begin
          header_busy  <= 1'b0;
          header_ready <= 1'b1;
        end
      end

      header_word       <= page_header_word(closing_header, crc, header_count[5:2]);
      header_byte       <= header_count[1:0];
      header_byte_valid <= header_busy && (header_count < 6'(PAGE_HEADER_BYTES - 4));
      header_word_write <= header_busy && (header_count[1:0] == 2'd0) && (header_count < 6'(PAGE_HEADER_BYTES - 4));
      header_word_index <= header_count[5:2];
      if (header_busy && header_count == 6'd62) begin
        header_word_write <= 1'b1;
        header_word_index <= 4'd15;
      end

      crc_data       <= header_word[8*header_byte +: 8];
      crc_data_valid <= header_byte_valid;

      header_write       <= header_word_write;
      header_write_index <= header_word_index;

      // Hand the closed page over once its bursts are written
      if (page_close_valid && page_close_ready) begin
        page_close_valid <= 1'b0;
        closing_full     <= 1'b0;
        page_pending     <= 1'b0;
        pages_closed     <= pages_closed + 32'd1;
        if (closing_header.flags[PAGE_FLAG_LAST]) begin
          state          <= W_IDLE;
          record_stopped <= 1'b1;
        end
      end else if (closing_full && !page_close_valid &&
                   pages_written != closing_header.page_number[1:0]) begin
        page_close_valid <= 1'b1;
      end

      // Count whole bursts in the buffer
      if (fifo_write_valid)
        fill_count <= fill_count + 6'd1;
      bursts_ready <= bursts_ready + 4'(burst_filled) - 4'(request_accept);

      // Request a burst once it is whole and its slot is free
      if (request_accept) begin
        ring_request_valid  <= 1'b0;
        request_burst_index <= request_burst_index + 6'd1;
      end else if (!ring_request_valid && bursts_ready != '0 && tail_ok && state != W_IDLE) begin
        ring_request_valid <= 1'b1;
      end

      // Count the granted bursts whose words are not all taken from the buffer, at most the eight it holds
      if (write_accept)
        sent_index <= sent_index + 6'd1;
      granted_bursts <= granted_bursts_next;
      granted_any    <= granted_bursts_next != '0;

      // Register the write data after the block RAM
      if (write_accept) begin
        ring_write_valid <= 1'b1;
        ring_write_data  <= fifo_read_data;
      end else if (ring_write_ready) begin
        ring_write_valid <= 1'b0;
      end

      if (ring_write_done) begin
        done_count <= done_count + 6'd1;
        if (done_count == 6'd63)
          pages_written <= pages_written + 2'd1;
      end
    end
  end

endmodule
