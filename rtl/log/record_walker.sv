// Record walker

module record_walker
  import recorder_pkg::*;
  import log_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // Replay control
  input  logic        start,
  input  logic        stop,
  input  logic [31:0] first_page,
  input  logic [31:0] last_page,
  input  logic        range_empty,
  input  logic [63:0] start_time,
  output logic        done,
  output logic        idle,

  // Replay offset
  input  logic [63:0] replay_lead,
  input  logic        replay_go,
  input  logic [63:0] time_now,
  output logic        offset_valid,
  output logic [63:0] offset,

  // Page words and sector flags from the log reader
  input  logic        data_valid,
  output logic        data_ready,
  input  logic [31:0] data,
  input  logic        info_valid,
  output logic        info_ready,
  input  logic [15:0] info_uncorrectable,

  // Port movers
  output logic        replay_write [PORTS],
  output logic [31:0] replay_data,
  output logic        replay_commit [PORTS],
  output logic        replay_abort [PORTS],
  input  logic        replay_room [PORTS],

  output logic [31:0] walker_drop_count
);

  typedef enum logic [2:0] {
    TAG_NONE,
    TAG_HEADER0,
    TAG_HEADER1,
    TAG_HEADER2,
    TAG_BODY
  } word_tag_t;

  typedef enum logic [2:0] {
    M_SEEK,
    M_EXPECT,
    M_HEADER1,
    M_HEADER2,
    M_BODY,
    M_SKIP
  } walk_mode_t;

  typedef enum logic [1:0] {
    K_SEND,
    K_SKIP,
    K_MARKER,
    K_FAIL
  } record_kind_t;

  typedef struct packed {
    logic        valid;
    word_tag_t   tag;
    logic        last;
    logic        walk_end;
    logic        page_drop;
    logic [31:0] word;
  } stage_t;

  logic        active;
  logic        walk_done;
  logic        tagger_done;
  logic        advance;
  logic        step;
  logic        take_word;

  stage_t      s0_tagged;
  stage_t      s1;
  stage_t      s2;
  stage_t      s3;
  stage_t      s4;
  logic        s0_valid;
  logic [31:0] s0_word;
  logic [7:0]  s0_spread;
  logic        s0_load;
  logic        pre_valid;
  logic [31:0] pre_word;

  // Tagger state
  walk_mode_t  mode;
  walk_mode_t  mode_now;
  walk_mode_t  mode_next;
  logic [11:0] position;
  logic [11:0] position_after;
  logic [31:0] page_number;
  logic        page_is_last;
  logic [8:0]  body_left;
  logic        body_last;

  // Position flags, registered for the word in stage 0
  logic        in_page_header;
  logic [PAGE_HEADER_WORDS-1:0] header_slot;
  logic        at_header_end;
  logic        header_fits;
  logic        at_page_end;
  logic        at_first_record;
  logic        before_used;

  // Page header fields
  logic        magic_ok;
  logic        version_ok;
  logic        number_ok;
  logic [15:0] page_first;
  logic [15:0] page_used;
  logic [63:0] page_min;
  logic [63:0] page_max;
  logic [15:0] sector_flags;
  logic        page_ok;
  logic        page_ok_now;
  logic        page_bad;

  // Record header checks
  logic [31:0]  stamp_low;
  logic [31:0]  stamp_high;
  logic [7:0]   header_check;
  logic         header_uncorrectable;
  logic         stamp_in_range;
  logic         stamp_before_start;
  logic         record_drop;
  logic         s0_length_zero;
  logic         s0_fields_ok;
  logic [8:0]   s0_body_words;
  logic         s0_body_short;
  logic         check_pending;
  logic [7:0]   check_difference;
  logic         check_ok;
  logic         fields_ok;
  logic         check_drop;
  logic [1:0]   check_port;
  logic         fail_fresh;
  record_kind_t decision_kind;
  logic [1:0]   decision_port;
  logic [63:0]  decision_stamp;

  assign take_word      = step && s0_valid;
  assign position_after = position + 12'd1;
  assign record_drop    = s0_word[DROP_BIT];
  assign check_ok       = (check_difference == '0);

  // Order times modulo 2^64 by the sign bit of first - second
  function automatic logic time_before(input logic [63:0] first, input logic [63:0] second);
    return first[63] ^ second[63] ^ (first[62:0] < second[62:0]);
  endfunction

  // Check the page header fields, which are stable from word 10 on
  always_comb begin
    logic used_ok;
    logic first_ok;
    used_ok     = (page_used[1:0] == 2'b00) && (page_used >= 16'(PAGE_HEADER_BYTES)) &&
                  (page_used <= 16'(PAGE_BYTES));
    first_ok    = (page_first == 16'hFFFF) ||
                  ((page_first[1:0] == 2'b00) && (page_first >= 16'(PAGE_HEADER_BYTES)) &&
                   (page_first <= 16'(PAGE_BYTES - RECORD_HEADER_BYTES)) && (page_first < page_used));
    page_ok_now = magic_ok && version_ok && number_ok && !sector_flags[0] && used_ok && first_ok;
  end

  // Tag the word in stage 0
  always_comb begin
    mode_now  = fail_fresh ? M_SKIP : mode;
    mode_next = mode_now;

    s0_tagged          = '0;
    s0_tagged.valid    = s0_valid && active;
    s0_tagged.word     = s0_word;
    s0_tagged.walk_end = at_page_end && page_is_last;

    if (in_page_header) begin
      if (at_header_end) begin
        s0_tagged.page_drop = !page_ok;
        if (mode_now != M_BODY)
          mode_next = page_ok ? M_SEEK : M_SKIP;
      end
    end else begin
      unique case (mode_now)
        M_SEEK: begin
          if (at_first_record) begin
            s0_tagged.tag = TAG_HEADER0;
            mode_next     = M_HEADER1;
          end
        end
        M_EXPECT: begin
          if (page_bad || !header_fits || !before_used) begin
            mode_next = M_SKIP;
          end else begin
            s0_tagged.tag = TAG_HEADER0;
            mode_next     = M_HEADER1;
          end
        end
        M_HEADER1: begin
          s0_tagged.tag = TAG_HEADER1;
          mode_next     = M_HEADER2;
        end
        M_HEADER2: begin
          s0_tagged.tag  = TAG_HEADER2;
          s0_tagged.word = {7'd0, s0_body_words, s0_word[15:0]};
          mode_next     = s0_length_zero ? M_EXPECT : M_BODY;
        end
        M_BODY: begin
          s0_tagged.tag  = TAG_BODY;
          s0_tagged.last = body_last;
          if (body_last)
            mode_next = M_EXPECT;
        end
        default: ;
      endcase
    end
  end

  // Shift the stages only with a new word, so that a header decision always meets its first word in stage 4.
  // Bubbles enter only after the last word, to drain the stages.
  assign step       = advance && active && (s0_valid || tagger_done);
  assign s0_load    = advance && active && !tagger_done && (!s0_valid || step);
  assign data_ready = active && !tagger_done && (!pre_valid || s0_load);
  assign info_ready = take_word && header_slot[0];

  // Write records to the movers
  logic         out_open;
  logic [1:0]   out_port;
  logic         write_needed;
  logic [1:0]   write_port;
  logic         out_commit;
  logic         out_abort;
  logic         out_drop;
  logic         drop_seen;
  logic         first_seen;
  logic [63:0]  first_stamp;
  logic         difference_valid;
  logic [63:0]  difference;

  always_comb begin
    if (s4.tag == TAG_HEADER0) begin
      write_needed = s4.valid && (decision_kind == K_SEND);
      write_port   = decision_port;
    end else begin
      write_needed = s4.valid && out_open && (s4.tag != TAG_NONE);
      write_port   = out_port;
    end
  end

  assign out_commit = write_needed && (s4.tag == TAG_BODY) && s4.last;
  assign out_abort  = s4.valid && s4.walk_end && out_open && !out_commit;
  assign out_drop   = step && s4.valid &&
                      ((s4.tag == TAG_HEADER0 && (decision_kind == K_FAIL || decision_kind == K_MARKER)) ||
                       s4.page_drop || out_abort);

  // Queue the mover writes, so that a full staging buffer stalls the walk through a registered flag
  typedef enum logic [1:0] {
    E_WRITE,
    E_COMMIT,
    E_ABORT
  } entry_kind_t;

  typedef struct packed {
    entry_kind_t kind;
    logic [1:0]  port;
    logic [31:0] word;
  } out_entry_t;

  out_entry_t  push_entry;
  out_entry_t  head_entry;
  logic        push;
  logic        head_valid;
  logic        head_take;
  logic        head_room;
  logic [4:0]  queue_count;
  logic        queue_room;

  always_comb begin
    push_entry.kind = out_abort ? E_ABORT : (out_commit ? E_COMMIT : E_WRITE);
    push_entry.port = out_abort ? out_port : write_port;
    push_entry.word = s4.word;
  end

  assign push    = step && (write_needed || out_abort);
  assign advance = queue_room;

  sync_fifo #(.WIDTH($bits(out_entry_t)), .DEPTH(16)) out_queue (
    .clk(clk),
    .rst(rst),
    .write_valid(push),
    .write_ready(),
    .write_data(push_entry),
    .read_valid(head_valid),
    .read_ready(head_take),
    .read_data(head_entry),
    .count(queue_count)
  );

  // Hand the head entry to its mover once there is room, or drop it after a stop
  always_comb begin
    head_room = 1'b0;
    for (int n = 0; n < PORTS; n++)
      if (head_entry.port == 2'(n))
        head_room = replay_room[n];
  end

  assign head_take = head_valid && (!active || head_entry.kind == E_ABORT || head_room);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      queue_room  <= 1'b0;
      replay_data <= '0;
      for (int n = 0; n < PORTS; n++) begin
        replay_write[n]  <= 1'b0;
        replay_commit[n] <= 1'b0;
        replay_abort[n]  <= 1'b0;
      end
    end else begin
      queue_room  <= queue_count <= 5'd12;
      replay_data <= head_entry.word;
      for (int n = 0; n < PORTS; n++) begin
        replay_write[n]  <= head_take && active && head_entry.kind != E_ABORT && head_entry.port == 2'(n);
        replay_commit[n] <= head_take && active && head_entry.kind == E_COMMIT && head_entry.port == 2'(n);
        replay_abort[n]  <= head_take && active && head_entry.kind == E_ABORT && head_entry.port == 2'(n);
      end
    end
  end

  // Report the end of the walk once every queued write has reached its mover
  logic writes_in_flight;

  always_comb begin
    writes_in_flight = head_valid || (queue_count != '0);
    for (int n = 0; n < PORTS; n++)
      if (replay_write[n] || replay_abort[n])
        writes_in_flight = 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      idle <= 1'b0;
      done <= 1'b0;
    end else begin
      idle <= !active && !writes_in_flight && !start;
      done <= walk_done && !writes_in_flight && !start && !stop;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      active               <= 1'b0;
      tagger_done          <= 1'b0;
      walk_done            <= 1'b0;
      s0_valid             <= 1'b0;
      s0_word              <= '0;
      s0_spread            <= '0;
      s0_length_zero       <= 1'b0;
      s0_fields_ok         <= 1'b0;
      s0_body_words        <= '0;
      s0_body_short        <= 1'b0;
      pre_valid            <= 1'b0;
      pre_word             <= '0;
      s1                   <= '0;
      s2                   <= '0;
      s3                   <= '0;
      s4                   <= '0;
      mode                 <= M_SEEK;
      position             <= '0;
      page_number          <= '0;
      page_is_last         <= 1'b0;
      body_left            <= '0;
      body_last            <= 1'b0;
      in_page_header       <= 1'b1;
      header_slot          <= PAGE_HEADER_WORDS'(1);
      at_header_end        <= 1'b0;
      header_fits          <= 1'b1;
      at_page_end          <= 1'b0;
      at_first_record      <= 1'b0;
      before_used          <= 1'b0;
      magic_ok             <= 1'b0;
      version_ok           <= 1'b0;
      number_ok            <= 1'b0;
      page_first           <= '0;
      page_used            <= '0;
      page_min             <= '0;
      page_max             <= '0;
      sector_flags         <= '0;
      page_ok              <= 1'b0;
      page_bad             <= 1'b0;
      stamp_low            <= '0;
      stamp_high           <= '0;
      header_check         <= '0;
      header_uncorrectable <= 1'b0;
      stamp_in_range       <= 1'b0;
      stamp_before_start   <= 1'b0;
      check_pending        <= 1'b0;
      check_difference     <= '0;
      fields_ok            <= 1'b0;
      check_drop           <= 1'b0;
      check_port           <= '0;
      fail_fresh           <= 1'b0;
      decision_kind        <= K_FAIL;
      decision_port        <= '0;
      decision_stamp       <= '0;
      out_open             <= 1'b0;
      out_port             <= '0;
      first_seen           <= 1'b0;
      first_stamp          <= '0;
      difference_valid     <= 1'b0;
      difference           <= '0;
      offset_valid         <= 1'b0;
      offset               <= '0;
      walker_drop_count    <= '0;
      drop_seen            <= 1'b0;
    end else begin
      page_ok <= page_ok_now;

      // Judge the last page a cycle after the page number changes, which is long before its last word
      page_is_last <= (page_number == last_page);

      // Start and stop
      if (start && (!active || walk_done)) begin
        active            <= 1'b1;
        tagger_done       <= range_empty;
        walk_done         <= range_empty;
        mode              <= M_SEEK;
        position          <= '0;
        in_page_header    <= 1'b1;
        header_slot       <= PAGE_HEADER_WORDS'(1);
        at_header_end     <= 1'b0;
        header_fits       <= 1'b1;
        at_page_end       <= 1'b0;
        page_number       <= first_page;
        check_pending     <= 1'b0;
        fail_fresh        <= 1'b0;
        out_open          <= 1'b0;
        first_seen        <= 1'b0;
        difference_valid  <= 1'b0;
        offset_valid      <= 1'b0;
        walker_drop_count <= '0;
      end

      if (stop) begin
        active      <= 1'b0;
        tagger_done <= 1'b0;
        walk_done   <= 1'b0;
        out_open    <= 1'b0;
        s0_valid    <= 1'b0;
        pre_valid   <= 1'b0;
        s1          <= '0;
        s2          <= '0;
        s3          <= '0;
        s4          <= '0;
      end else begin
        // Take the block RAM output into a plain register first, then spread the header check terms
        if (data_ready) begin
          pre_valid <= data_valid;
          pre_word  <= data;
        end
        if (s0_load || step) begin
          s0_valid   <= s0_load && pre_valid;
          s0_word    <= pre_word;
          s0_spread  <= crc8_spread(pre_word, CHECK_MASKS_STEP);

          // Judge the word as a third header word ahead of its use
          s0_length_zero <= !pre_word[DROP_BIT] && (pre_word[LENGTH_LSB +: 14] == '0);
          s0_fields_ok   <= (pre_word[FLAGS_LSB + 3 +: 5] == 5'b00000) &&
                            (pre_word[DROP_BIT] ? (pre_word[LENGTH_LSB +: 14] == 14'd4) :
                                                  ((pre_word[LENGTH_LSB +: 14] >= 14'(MIN_FRAME_BYTES)) &&
                                                   (pre_word[LENGTH_LSB +: 14] <= 14'(MAX_FRAME_BYTES))));
          s0_body_words  <= pre_word[DROP_BIT] ? 9'd1 : 9'((pre_word[LENGTH_LSB +: 14] + 14'd3) >> 2);
          s0_body_short  <= pre_word[DROP_BIT] || (pre_word[LENGTH_LSB +: 14] <= 14'd4);
        end
        if (step) begin
          s1 <= s0_tagged;
          s2 <= s1;
          s3 <= s2;
          s4 <= s3;
        end
      end

      // Tagger
      if (take_word) begin
        mode       <= mode_next;
        fail_fresh <= 1'b0;
        position   <= position_after;

        // Update the position flags for the next word
        in_page_header  <= (position_after < 12'(PAGE_HEADER_WORDS));
        at_header_end   <= (position_after == 12'(PAGE_HEADER_WORDS - 1));
        header_fits     <= (position_after <= 12'(SLOT_WORDS - HEADER_WORDS));
        at_page_end     <= (position_after == 12'(SLOT_WORDS - 1));
        at_first_record <= ({2'b00, position_after, 2'b00} == page_first);
        before_used     <= ({2'b00, position_after, 2'b00} < page_used);

        if (at_page_end) begin
          page_number  <= page_number + 32'd1;
          if (page_is_last)
            tagger_done <= 1'b1;
        end

        // Capture the page header
        header_slot <= {header_slot[PAGE_HEADER_WORDS-2:0], at_page_end};
        // Keep the sector flags aligned with the word, so that bit 0 belongs to its sector
        if (header_slot[0]) begin
          magic_ok     <= (s0_word == PAGE_MAGIC);
          sector_flags <= info_valid ? info_uncorrectable : 16'hFFFF;
        end else if (position[7:0] == 8'hFF) begin
          sector_flags <= {1'b0, sector_flags[15:1]};
        end
        if (header_slot[1])
          version_ok <= (s0_word[15:0] == PAGE_FORMAT_VERSION);
        if (header_slot[2])
          number_ok <= (s0_word == page_number);
        if (header_slot[4]) begin
          page_first <= s0_word[15:0];
          page_used  <= s0_word[31:16];
        end
        if (header_slot[6])
          page_min[31:0] <= s0_word;
        if (header_slot[7])
          page_min[63:32] <= s0_word;
        if (header_slot[8])
          page_max[31:0] <= s0_word;
        if (header_slot[9])
          page_max[63:32] <= s0_word;
        if (header_slot[15])
          page_bad <= !page_ok;

        // Gather the header checks word by word
        unique case (s0_tagged.tag)
          TAG_HEADER0: begin
            stamp_low            <= s0_word;
            header_check         <= s0_spread;
            header_uncorrectable <= sector_flags[0] || (position[7:1] == 7'h7F && sector_flags[1]);
          end
          TAG_HEADER1: begin
            stamp_high   <= s0_word;
            header_check <= crc8_advance(header_check) ^ s0_spread;
          end
          TAG_HEADER2: begin
            check_difference <= crc8_advance(header_check) ^ s0_spread;
            fields_ok  <= s0_fields_ok;
            check_drop <= record_drop;
            check_port <= s0_word[PORT_LSB +: 2];
            body_left  <= s0_body_words;
            body_last  <= s0_body_short;
          end
          TAG_BODY: begin
            body_left <= body_left - 9'd1;
            body_last <= (body_left == 9'd2);
          end
          default: ;
        endcase
      end

      // Compare the stamp from its registers. The decision comes at least two cycles after the stamp's second
      // word, and the stamp and the page range do not change before it.
      stamp_in_range     <= !time_before({stamp_high, stamp_low}, page_min)
                            && !time_before(page_max, {stamp_high, stamp_low});
      stamp_before_start <= (start_time != '0) && time_before({stamp_high, stamp_low}, start_time);

      // Decide on the header one step after its last word, then skip the next word on if it failed
      if (step) begin
        check_pending <= take_word && (s0_tagged.tag == TAG_HEADER2);
        if (check_pending) begin
          decision_port  <= check_port;
          decision_stamp <= {stamp_high, stamp_low};
          fail_fresh     <= !(check_ok && fields_ok && stamp_in_range && !header_uncorrectable);
          if (!(check_ok && fields_ok && stamp_in_range && !header_uncorrectable))
            decision_kind <= K_FAIL;
          else if (check_drop)
            decision_kind <= K_MARKER;
          else if (stamp_before_start)
            decision_kind <= K_SKIP;
          else
            decision_kind <= K_SEND;
        end
      end

      // Output stage
      if (step && s4.valid) begin
        if (s4.tag == TAG_HEADER0) begin
          out_open <= (decision_kind == K_SEND);
          out_port <= decision_port;
          if (decision_kind == K_SEND && !first_seen) begin
            first_seen  <= 1'b1;
            first_stamp <= decision_stamp;
          end
        end
        if (out_commit)
          out_open <= 1'b0;
        if (s4.walk_end) begin
          out_open  <= 1'b0;
          walk_done <= 1'b1;
        end
      end

      // Count a drop one cycle late, to keep the output decision off the counter's enable
      drop_seen <= out_drop;
      if (drop_seen)
        walker_drop_count <= walker_drop_count + 32'd1;

      // Load the replay offset once the first record and the go are both known
      if (first_seen && !difference_valid) begin
        difference       <= replay_lead - first_stamp;
        difference_valid <= 1'b1;
      end
      if (difference_valid && replay_go && !offset_valid) begin
        offset       <= time_now + difference;
        offset_valid <= 1'b1;
      end
    end
  end

endmodule
