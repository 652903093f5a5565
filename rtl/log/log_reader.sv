// Log reader

module log_reader
  import recorder_pkg::*;
  import log_pkg::*;
#(
  parameter int BUFFER_WORDS = 1024
) (
  input  logic        clk,
  input  logic        rst,

  // Replay control
  input  logic        start,
  input  logic        stop,
  input  logic [31:0] first_page,
  input  logic [31:0] last_page,
  input  logic        range_empty,
  output logic        done,
  output logic        idle,

  // Flash manager
  output logic [31:0] reader_page,
  input  logic        reader_page_present,
  input  logic [15:0] reader_page_uncorrectable,
  output logic        reader_page_consumed,

  // SDRAM ring port
  output logic        ring_request_valid,
  input  logic        ring_request_ready,
  output logic        ring_request_write,
  output logic [17:0] ring_request_burst,
  output logic        ring_write_valid,
  input  logic        ring_write_ready,
  output logic [31:0] ring_write_data,
  input  logic        ring_write_done,
  input  logic        ring_read_valid,
  output logic        ring_read_ready,
  input  logic [31:0] ring_read_data,
  input  logic        ring_read_last,

  // Page words and sector flags to the record walker
  output logic        data_valid,
  input  logic        data_ready,
  output logic [31:0] data,
  output logic        info_valid,
  input  logic        info_ready,
  output logic [15:0] info_uncorrectable
);

  localparam int AW = $clog2(BUFFER_WORDS);
  localparam logic [AW:0] REQUEST_LIMIT = (AW + 1)'(BUFFER_WORDS - BURST_WORDS);
  localparam int OW = $clog2(BUFFER_WORDS / BURST_WORDS) + 1;

  // The reader never writes the ring
  logic unused_write;
  assign unused_write       = ring_write_ready ^ ring_write_done;
  assign ring_request_write = 1'b0;
  assign ring_write_valid   = 1'b0;
  assign ring_write_data    = '0;

  typedef enum logic [2:0] {
    D_IDLE,
    D_WAIT,
    D_REQUEST,
    D_RECEIVE,
    D_NEXT,
    D_DONE,
    D_DRAIN
  } reader_state_t;

  reader_state_t state;
  logic [1:0]    settle;
  logic [5:0]    request_index;
  logic [5:0]    receive_count;
  logic [OW-1:0] outstanding;
  logic [AW:0]   reserved;
  logic [AW:0]   buffer_count;
  logic          request_accept;
  logic          word_in;
  logic          page_received;
  logic          credit_ok;
  logic          info_push;
  logic          buffer_valid;
  logic          buffer_pop;

  assign request_accept     = ring_request_valid && ring_request_ready;
  assign ring_read_ready    = !rst;
  assign word_in            = ring_read_valid;
  assign page_received      = word_in && ring_read_last && (receive_count == 6'd63);
  // Count buffer words that are requested or waiting, so that a request never overruns the buffer
  assign credit_ok          = reserved <= REQUEST_LIMIT;
  assign info_push          = (state == D_WAIT) && (settle == '0) && reader_page_present && !info_valid;
  assign ring_request_burst = {reader_page[SLOT_BITS-1:0], request_index};

  // Discard everything left in the buffers while draining
  assign data_valid = buffer_valid && (state != D_DRAIN);
  assign buffer_pop = (state == D_DRAIN) ? buffer_valid : data_ready;

  sync_fifo #(.WIDTH(32), .DEPTH(BUFFER_WORDS)) word_buffer (
    .clk(clk),
    .rst(rst),
    .write_valid(word_in),
    .write_ready(),
    .write_data(ring_read_data),
    .read_valid(buffer_valid),
    .read_ready(buffer_pop),
    .read_data(data),
    .count(buffer_count)
  );

  // Keep the sector flags of one page. The walker takes them with the first word of the page, and the reader
  // cannot have received the whole page before that, so the next page never waits for the register.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      info_valid         <= 1'b0;
      info_uncorrectable <= '0;
    end else begin
      if (info_push) begin
        info_valid         <= 1'b1;
        info_uncorrectable <= reader_page_uncorrectable;
      end else if (info_ready || state == D_DRAIN) begin
        info_valid <= 1'b0;
      end
    end
  end
  assign done       = (state == D_DONE);
  assign idle       = (state == D_IDLE);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state                <= D_IDLE;
      settle               <= '0;
      reader_page          <= '0;
      request_index        <= '0;
      receive_count        <= '0;
      outstanding          <= '0;
      reserved             <= '0;
      ring_request_valid   <= 1'b0;
      reader_page_consumed <= 1'b0;
    end else begin
      reader_page_consumed <= 1'b0;

      if (settle != '0)
        settle <= settle - 2'd1;

      if (request_accept)
        request_index <= request_index + 6'd1;

      if (word_in && ring_read_last)
        receive_count <= receive_count + 6'd1;

      // Count the bursts requested and not yet received in full, at most BUFFER_WORDS / 64
      outstanding <= outstanding + OW'(request_accept) - OW'(word_in && ring_read_last);
      reserved    <= reserved + (request_accept ? (AW + 1)'(BURST_WORDS) : '0) - (AW + 1)'(buffer_valid && buffer_pop);

      // Hold a request until it is taken, even across a stop
      if (request_accept)
        ring_request_valid <= 1'b0;
      else if (!ring_request_valid && state == D_REQUEST && credit_ok)
        ring_request_valid <= 1'b1;

      unique case (state)
        D_IDLE: begin
          if (start) begin
            reader_page   <= first_page;
            settle        <= 2'd2;
            request_index <= '0;
            receive_count <= '0;
            state         <= range_empty ? D_DONE : D_WAIT;
          end
        end

        D_WAIT: begin
          if (info_push)
            state <= D_REQUEST;
        end

        D_REQUEST: begin
          if (request_accept && request_index == 6'd63)
            state <= D_RECEIVE;
        end

        // Release the slot while reader_page still names it
        D_RECEIVE: begin
          if (page_received) begin
            reader_page_consumed <= 1'b1;
            state                <= D_NEXT;
          end
        end

        D_NEXT: begin
          if (reader_page == last_page) begin
            state <= D_DONE;
          end else begin
            reader_page <= reader_page + 32'd1;
            settle      <= 2'd2;
            state       <= D_WAIT;
          end
        end

        D_DONE: ;

        default: begin
          if (!ring_request_valid && outstanding == '0 && !buffer_valid && buffer_count == '0 && !info_valid)
            state <= D_IDLE;
        end
      endcase

      if (stop && state != D_IDLE)
        state <= D_DRAIN;
    end
  end

endmodule
