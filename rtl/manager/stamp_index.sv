// Stamp index of the running recording

module stamp_index #(
  parameter int SAMPLES    = 512,
  parameter int COUNT_BITS = 25,
  localparam int SAMPLE_BITS = $clog2(SAMPLES)
) (
  input  logic        clk,
  input  logic        rst,

  // Pages of a new recording
  input  logic        clear,
  input  logic        close_valid,
  output logic        close_ready,
  input  logic [63:0] close_max_stamp,

  // First page whose maximum stamp reaches a time
  input  logic        search_start,
  input  logic [63:0] search_time,
  input  logic [31:0] search_pages,
  output logic        search_done,
  output logic [31:0] search_page
);

  // A recording holds fewer than 2^COUNT_BITS pages, so a group never needs more than 2^FILL_BITS pages
  localparam int FILL_BITS = (COUNT_BITS > SAMPLE_BITS) ? COUNT_BITS - SAMPLE_BITS : 1;

  typedef logic [COUNT_BITS-1:0] page_t;

  typedef enum logic [3:0] {
    S_IDLE,
    S_COMPACT_READ,
    S_COMPACT_HOLD,
    S_COMPACT_WRITE,
    S_SEARCH_READ,
    S_SEARCH_HOLD,
    S_SEARCH_COMPARE,
    S_SEARCH_CHECK
  } state_t;

  // Each entry holds the largest stamp up to the last page of its group; groups double when the table is full
  state_t                 state;
  logic [SAMPLE_BITS:0]   group;
  logic [FILL_BITS-1:0]   group_left;
  logic [FILL_BITS-1:0]   group_last;
  logic [FILL_BITS:0]     group_size;
  logic [63:0]            running_max;
  logic                   running_valid;
  logic [63:0]            sample_held;
  logic [SAMPLE_BITS:0]   index;
  page_t                  group_page;
  page_t                  pages;
  logic                   close_late;
  logic [63:0]            stamp_late;
  logic                   write_late;
  logic [SAMPLE_BITS-1:0] write_address_late;
  logic                   close_compared;
  logic                   sign_differs;
  logic                   upper_less;
  logic                   upper_equal;
  logic                   lower_less;
  logic                   first_behind;
  page_t                  next_group_page;
  logic                   search_past_end;

  logic                   sample_write;
  logic [SAMPLE_BITS-1:0] sample_write_address;
  logic                   sample_read;
  logic [SAMPLE_BITS-1:0] sample_read_address;
  logic [63:0]            sample_read_data;

  // Writes happen in S_IDLE and S_COMPACT_WRITE and reads in other states, so the read-during-write bypass is
  // left out
  ram_sdp #(.WIDTH(64), .DEPTH(SAMPLES), .READ_WRITE_CHECK(1'b0)) samples (
    .clk(clk),
    .write_enable(sample_write),
    .write_address(sample_write_address),
    .write_data((state == S_COMPACT_WRITE) ? sample_held : running_max),
    .read_enable(sample_read),
    .read_address(sample_read_address),
    .read_data(sample_read_data)
  );

  // A closed page is compared in halves one cycle after it is taken, and the running maximum is written two cycles
  // later; no page is taken meanwhile. The first page of a recording is taken without a comparison, so that the
  // maximum needs no clear.
  // Compare stamps modulo 2^64. first_behind is the sign bit of the pair's difference (running maximum less closed
  // stamp, or sample less search time), formed from bit 63 and the borrow of bits [62:0], compared in halves.
  assign first_behind = sign_differs ^ (upper_less || (upper_equal && lower_less));
  assign close_ready   = (state == S_IDLE) && !group[SAMPLE_BITS] && !clear && !close_late && !close_compared
                         && !write_late;

  always_comb begin
    sample_write         = 1'b0;
    sample_write_address = write_address_late;
    sample_read          = 1'b0;
    sample_read_address  = index[SAMPLE_BITS-1:0];

    unique case (state)
      S_IDLE: sample_write = write_late;
      S_COMPACT_READ: begin
        sample_read         = 1'b1;
        sample_read_address = SAMPLE_BITS'({index[SAMPLE_BITS-2:0], 1'b1});
      end
      S_COMPACT_WRITE: begin
        sample_write         = 1'b1;
        sample_write_address = index[SAMPLE_BITS-1:0];
      end
      S_SEARCH_READ: sample_read = 1'b1;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state              <= S_IDLE;
      group              <= '0;
      group_left         <= '0;
      group_last         <= '0;
      group_size         <= (FILL_BITS + 1)'(1);
      running_max        <= '0;
      running_valid      <= 1'b0;
      sample_held        <= '0;
      index              <= '0;
      group_page         <= '0;
      pages              <= '0;
      search_done        <= 1'b0;
      search_page        <= '0;
      close_late         <= 1'b0;
      stamp_late         <= '0;
      close_compared     <= 1'b0;
      sign_differs       <= 1'b0;
      upper_less         <= 1'b0;
      upper_equal        <= 1'b0;
      lower_less         <= 1'b0;
      next_group_page    <= '0;
      search_past_end    <= 1'b0;
      write_late         <= 1'b0;
      write_address_late <= '0;
    end else begin
      search_done        <= 1'b0;
      close_late         <= close_valid && close_ready;
      close_compared     <= close_late;
      write_late         <= close_compared;
      write_address_late <= group[SAMPLE_BITS-1:0];

      // Compare a closed page's stamp with the running maximum
      if (close_valid && close_ready)
        stamp_late <= close_max_stamp;
      if (close_late) begin
        sign_differs <= running_max[63] ^ stamp_late[63];
        upper_less   <= running_max[62:32] < stamp_late[62:32];
        upper_equal  <= running_max[62:32] == stamp_late[62:32];
        lower_less   <= running_max[31:0] < stamp_late[31:0];
      end

      unique case (state)
        S_IDLE: begin
          if (clear) begin
            group       <= '0;
            group_left  <= '0;
            group_last  <= '0;
            group_size    <= (FILL_BITS + 1)'(1);
            running_valid <= 1'b0;
          end else if (search_start) begin
            index      <= '0;
            group_page <= '0;
            pages      <= page_t'(search_pages);
            if (search_pages == '0) begin
              search_done <= 1'b1;
              search_page <= '0;
            end else begin
              state <= S_SEARCH_READ;
            end
          end else if (close_compared) begin
            running_valid <= 1'b1;
            if (first_behind || !running_valid)
              running_max <= stamp_late;
            if (group_left == '0) begin
              group      <= group + 1'b1;
              group_left <= group_last;
            end else begin
              group_left <= group_left - 1'b1;
            end
          end else if (group[SAMPLE_BITS]) begin
            index <= '0;
            state <= S_COMPACT_READ;
          end
        end

        // Merge pairs of groups: entry i takes entry 2i + 1
        S_COMPACT_READ: state <= S_COMPACT_HOLD;

        S_COMPACT_HOLD: begin
          sample_held <= sample_read_data;
          state       <= S_COMPACT_WRITE;
        end

        S_COMPACT_WRITE: begin
          index <= index + 1'b1;
          if (index == (SAMPLE_BITS + 1)'(SAMPLES / 2 - 1)) begin
            group      <= (SAMPLE_BITS + 1)'(SAMPLES / 2);
            group_last <= {group_last[FILL_BITS-2:0], 1'b1};
            group_left <= {group_last[FILL_BITS-2:0], 1'b1};
            group_size <= {group_size[FILL_BITS-1:0], 1'b0};
            state      <= S_IDLE;
          end else begin
            state <= S_COMPACT_READ;
          end
        end

        S_SEARCH_READ: state <= S_SEARCH_HOLD;

        S_SEARCH_HOLD: begin
          sample_held     <= sample_read_data;
          next_group_page <= group_page + page_t'(group_size);
          state           <= S_SEARCH_COMPARE;
        end

        // Compare the sample in halves and the next group with the end, then decide
        S_SEARCH_COMPARE: begin
          sign_differs    <= sample_held[63] ^ search_time[63];
          upper_less      <= sample_held[62:32] < search_time[62:32];
          upper_equal     <= sample_held[62:32] == search_time[62:32];
          lower_less      <= sample_held[31:0] < search_time[31:0];
          search_past_end <= next_group_page >= pages;
          state           <= S_SEARCH_CHECK;
        end

        S_SEARCH_CHECK: begin
          if (!first_behind) begin
            search_done <= 1'b1;
            search_page <= 32'(group_page);
            state       <= S_IDLE;
          end else if (search_past_end) begin
            search_done <= 1'b1;
            search_page <= 32'(pages);
            state       <= S_IDLE;
          end else begin
            index      <= index + 1'b1;
            group_page <= next_group_page;
            state      <= S_SEARCH_READ;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
