// Ring page writer for reads

module ring_page_writer
  import recorder_pkg::*;
  import flash_pkg::*;
#(
  parameter int PAGE_SECTORS = SECTORS_PER_PAGE
) (
  input  logic           clk,
  input  logic           rst,

  // Corrected data FIFO, read side, with the page information, sector words and sector states in one stream
  input  logic           data_valid,
  output logic           data_ready,
  input  logic [33:0]    data,
  input  logic [9:0]     data_count,
  input  logic           restart,

  // Ring port, write requests
  output logic           request_valid,
  input  logic           request_ready,
  output logic [17:0]    request_burst,
  output logic           write_valid,
  input  logic           write_ready,
  output logic [31:0]    write_data,
  input  logic           write_done,

  // Read completion
  output logic           done_valid,
  input  logic           done_ready,
  output channel_done_t  done
);

  localparam int SECTOR_WORDS = SECTOR_BYTES / 4;

  typedef enum logic [2:0] {
    W_IDLE,
    W_REQUEST,
    W_DATA,
    W_END,
    W_STATUS,
    W_ACCOUNT,
    W_SKIP
  } state_t;

  state_t         state;
  logic           have_page;
  logic           page_next;
  page_info_t     info;
  sector_status_t status;
  sector_status_t status_held;
  logic [4:0]     sector_index;
  logic [1:0]     burst_index;
  logic [7:0]     word_index;
  logic [15:0]    uncorrectable;
  logic [9:0]     corrected;
  logic           cut;
  logic           skipping;
  logic [7:0]     writes_issued;
  logic [7:0]     writes_done;

  assign status = sector_status_t'(data[$bits(sector_status_t)-1:0]);

  // Completion waiting for the last write of its page
  // The page registers hold the completion, because the next page starts only after it has been taken.
  logic          pending;
  logic [7:0]    pending_target;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      done_valid <= 1'b0;
    else
      done_valid <= pending && writes_done == pending_target && !(done_valid && done_ready);
  end

  assign done = '{op: OP_READ, attempt: info.attempt, page_number: info.page_number, row: info.row, failed: 1'b0,
                  uncorrectable: uncorrectable, corrected: corrected};

  // A burst's words are all in the FIFO before its request. The level is registered and judged a cycle later,
  // using only levels sampled while waiting, because nothing leaves the FIFO then. The words at the output are
  // those of the current sector, because a sector's state and anything after it come only after all its words.
  logic       burst_buffered;
  logic       level_waiting;
  logic [9:0] data_level;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      data_level     <= '0;
      level_waiting  <= 1'b0;
      burst_buffered <= 1'b0;
    end else begin
      data_level     <= data_count;
      level_waiting  <= (state == W_REQUEST);
      burst_buffered <= (state == W_REQUEST) && level_waiting && data_level >= 10'(BURST_WORDS);
    end
  end

  assign request_valid = (state == W_REQUEST) && !restart && burst_buffered;
  assign request_burst = {info.slot, 6'({sector_index[3:0], burst_index})};

  // See the kind of the word at the FIFO output through registers
  // The block RAM output comes late in the cycle and must not reach the FIFO's own read enable. A register stands
  // for the word at the output only when no word was taken in the cycle before, so the writer takes information
  // words and sector states every other cycle at most.
  logic head_info;
  logic head_data;
  logic head_status;
  logic info_take;
  logic status_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_info   <= 1'b0;
      head_data   <= 1'b0;
      head_status <= 1'b0;
    end else begin
      head_info   <= data_valid && !data_ready && word_kind_t'(data[33:32]) == WORD_INFO;
      head_data   <= data_valid && !data_ready && word_kind_t'(data[33:32]) == WORD_DATA;
      head_status <= data_valid && !data_ready && word_kind_t'(data[33:32]) == WORD_STATUS;
    end
  end

  // Take the page information words into a shift register, never while a completion that reads them waits
  assign info_take   = (state == W_IDLE) && head_info && !pending && !restart;
  assign status_take = (state == W_IDLE || state == W_STATUS) && head_status && !restart;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      info <= '0;
    else if (info_take)
      info <= {data[31:24], info[$bits(page_info_t)-1:8]};
  end

  // Move the words of a burst, or drop the words of a sector without a page
  // A burst that a restart cuts short is completed with whatever the FIFO output holds, because the ring port
  // expects all 64 words and the page is given up anyway.
  logic word_taken;

  assign write_valid = (state == W_DATA) && (cut || restart || data_valid);
  assign write_data  = data[31:0];
  assign data_ready  = ((state == W_DATA) && write_ready && !cut && !restart) || ((state == W_SKIP) && !restart)
                       || info_take || status_take;
  assign word_taken  = (state == W_DATA) ? (write_valid && write_ready)
                                         : ((state == W_SKIP) && data_valid && data_ready);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= W_IDLE;
      have_page      <= 1'b0;
      page_next      <= 1'b0;
      sector_index   <= '0;
      burst_index    <= '0;
      word_index     <= '0;
      uncorrectable  <= '0;
      corrected      <= '0;
      cut            <= 1'b0;
      skipping       <= 1'b0;
      writes_issued  <= '0;
      writes_done    <= '0;
      pending        <= 1'b0;
      pending_target <= '0;
      status_held    <= '0;
    end else begin
      if (request_valid && request_ready)
        writes_issued <= writes_issued + 8'd1;
      if (write_done)
        writes_done <= writes_done + 8'd1;
      if (done_valid && done_ready)
        pending <= 1'b0;
      if (word_taken)
        word_index <= word_index + 8'd1;

      unique case (state)
        // Information words start a page, and a state here belongs to a sector without words, which was dropped
        W_IDLE: begin
          word_index <= '0;
          cut        <= 1'b0;
          skipping   <= 1'b0;
          if (restart) begin
            have_page <= 1'b0;
            page_next <= 1'b0;
          end else if (info_take) begin
            have_page <= 1'b0;
            page_next <= 1'b1;
          end else if (status_take) begin
            have_page <= 1'b0;
            page_next <= 1'b0;
          end else if (head_data) begin
            burst_index <= '0;
            if (page_next) begin
              if (!pending) begin
                have_page     <= 1'b1;
                page_next     <= 1'b0;
                sector_index  <= '0;
                uncorrectable <= '0;
                corrected     <= '0;
                state         <= W_REQUEST;
              end
            end else if (have_page) begin
              state <= W_REQUEST;
            end else begin
              skipping <= 1'b1;
              state    <= W_SKIP;
            end
          end
        end

        W_REQUEST:
          if (restart) begin
            have_page <= 1'b0;
            state     <= W_IDLE;
          end else if (request_ready && request_valid) begin
            word_index <= '0;
            state      <= W_DATA;
          end

        W_DATA: begin
          if (restart)
            cut <= 1'b1;
          if (word_taken && word_index[5:0] == 6'd63)
            state <= W_END;
        end

        W_SKIP:
          if (restart)
            state <= W_IDLE;
          else if (word_taken && word_index == 8'(SECTOR_WORDS - 1))
            state <= W_STATUS;

        // Account for a finished burst
        W_END:
          if (cut || restart) begin
            have_page <= 1'b0;
            state     <= W_IDLE;
          end else if (burst_index != 2'd3) begin
            burst_index <= burst_index + 2'd1;
            state       <= W_REQUEST;
          end else begin
            state <= W_STATUS;
          end

        // Take the state that follows the words of a sector, and account for it from a register a cycle later,
        // because it comes from the block RAM output
        W_STATUS:
          if (restart) begin
            have_page <= 1'b0;
            state     <= W_IDLE;
          end else if (status_take) begin
            status_held <= status;
            state       <= skipping ? W_IDLE : W_ACCOUNT;
          end

        W_ACCOUNT: begin
          state                            <= W_IDLE;
          uncorrectable[sector_index[3:0]] <= status_held.uncorrectable;
          corrected                        <= corrected + 10'(status_held.error_count);
          sector_index                     <= sector_index + 5'd1;
          if (sector_index == 5'(PAGE_SECTORS - 1)) begin
            have_page      <= 1'b0;
            pending        <= 1'b1;
            pending_target <= writes_issued;
          end
        end

        default:
          state <= W_IDLE;
      endcase
    end
  end

endmodule
