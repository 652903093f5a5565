// Read path to and from the decoder pool

module decode_path
  import recorder_pkg::*;
  import flash_pkg::*;
#(
  parameter int IN_FLIGHT = 4
) (
  input  logic           clk,
  input  logic           rst,

  // Read page buffer, read side
  input  logic           buffer_valid,
  output logic           buffer_ready,
  input  logic [8:0]     buffer_data,
  input  logic [11:0]    buffer_count,
  input  logic           buffer_in_reset,

  // Decoder pool
  output logic           decode_in_valid,
  input  logic           decode_in_ready,
  output logic [7:0]     decode_in_data,
  input  logic           decode_out_valid,
  output logic           decode_out_ready,
  input  logic [7:0]     decode_out_data,
  input  logic           decode_out_last,
  input  logic           decode_out_uncorrectable,
  input  logic [5:0]     decode_out_error_count,

  // Corrected data FIFO, write side
  output logic           data_valid,
  output logic [33:0]    data_word,
  input  logic [9:0]     data_free,
  input  logic           data_in_reset
);

  localparam int COUNT_BITS   = $clog2(IN_FLIGHT + 1);
  localparam int RECORD_DEPTH = 16;
  localparam int RECORD_LIMIT = RECORD_DEPTH - IN_FLIGHT - 2;

  // Records in decoder order, one per codeword sent and one per byte of page information
  // The information bytes reach the corrected data FIFO as marked words in front of the first sector of their page,
  // so the page information needs no wide storage on this side. A byte is taken only while the FIFO holds at most
  // RECORD_LIMIT entries, judged a cycle late, which leaves room for a record of every codeword in the decoder.
  typedef struct packed {
    logic       info;
    logic       start;          // first byte of a page information block
    logic [7:0] value;          // information byte, or {first, dropped} of a codeword in bits 1 and 0
  } record_t;

  logic                          record_push;
  record_t                       record_in;
  logic                          record_valid;
  logic                          record_pop;
  record_t                       record_out;
  logic [$clog2(RECORD_DEPTH):0] record_count;
  logic                          info_room;

  sync_fifo #(.WIDTH($bits(record_t)), .DEPTH(RECORD_DEPTH)) records (
    .clk, .rst,
    .write_valid(record_push), .write_ready(), .write_data(record_in),
    .read_valid(record_valid), .read_ready(record_pop), .read_data(record_out), .count(record_count)
  );

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      info_room <= 1'b0;
    else
      info_room <= record_count <= ($clog2(RECORD_DEPTH) + 1)'(RECORD_LIMIT);
  end

  // Codewords in the decoder for this channel
  logic [COUNT_BITS-1:0] in_flight;
  logic                  codeword_start;
  logic                  load;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      in_flight <= '0;
    else
      in_flight <= in_flight + COUNT_BITS'(codeword_start) - COUNT_BITS'(load);
  end

  // Feeder
  // A codeword is offered only when all its bytes are in the read page buffer. A restart of the buffer in
  // mid-codeword completes the codeword with zero bytes, and the sector is dropped when it comes back.
  logic        sending;
  logic        cut;
  logic [10:0] send_count;
  logic [3:0]  info_count;
  logic        first_pending;
  logic        head_is_info;
  logic        head_is_data;
  logic        take_info;
  logic        cut_now;
  logic        send_last;
  logic        whole_codeword;

  // Judge the level one cycle late, and never from a cycle that sends, so that a level from before a codeword
  // left the buffer is not used again
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      whole_codeword <= 1'b0;
    else
      whole_codeword <= !sending && !codeword_start && buffer_count >= 12'(CODEWORD_BYTES);
  end

  assign head_is_info   = buffer_valid && buffer_data[8];
  assign head_is_data   = buffer_valid && !buffer_data[8];
  assign take_info      = !sending && head_is_info && info_room;
  assign codeword_start = !sending && !buffer_in_reset && head_is_data && whole_codeword
                          && in_flight != COUNT_BITS'(IN_FLIGHT);
  assign cut_now        = cut || buffer_in_reset || !buffer_valid;
  assign send_last      = decode_in_ready && send_count == 11'(CODEWORD_BYTES - 1);

  assign decode_in_valid = sending;
  assign decode_in_data  = cut_now ? 8'h00 : buffer_data[7:0];
  assign buffer_ready    = !rst && (sending ? (decode_in_ready && !cut_now) : take_info);

  assign record_push = (sending && send_last) || take_info;
  assign record_in   = take_info ? '{info: 1'b1, start: info_count == 4'd0, value: buffer_data[7:0]}
                                 : '{info: 1'b0, start: 1'b0, value: {6'd0, first_pending, cut_now}};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending       <= 1'b0;
      cut           <= 1'b0;
      send_count    <= '0;
      info_count    <= '0;
      first_pending <= 1'b0;
    end else begin
      if (codeword_start) begin
        sending    <= 1'b1;
        cut        <= 1'b0;
        send_count <= '0;
      end else if (sending) begin
        // Latch a restart of the buffer also while the decoder stalls, so that no byte of the next page can
        // join the codeword
        if (buffer_in_reset || (decode_in_ready && cut_now))
          cut <= 1'b1;
        if (decode_in_ready)
          send_count <= send_count + 11'd1;
        if (send_last) begin
          sending       <= 1'b0;
          first_pending <= 1'b0;
        end
      end

      // Count the page information bytes
      if (buffer_in_reset) begin
        info_count <= '0;
      end else if (take_info) begin
        if (info_count == 4'(INFO_BYTES - 1)) begin
          info_count    <= '0;
          first_pending <= 1'b1;
        end else begin
          info_count <= info_count + 4'd1;
        end
      end
    end
  end

  // Sink
  // The record of the sector being taken is held in a register, and ready is a register that rises only with room
  // for three words, so every byte taken under it fits. After a restart of the corrected data FIFO, sectors are
  // discarded until the first sector of a page whose information words were written whole, so that the mover never
  // sees part of a page. The state of a sector follows its last word a cycle later. Information bytes are written
  // between codewords while the registered level shows room for 16 words, because they can come one per cycle.
  logic           current_valid;
  logic           current_dropped;
  logic           current_discard;
  logic           cut_sector;
  logic           resync;
  logic           info_whole;
  logic           record_first;
  logic           sink_restart;
  logic [1:0]     byte_index;
  logic [23:0]    word_bytes;
  logic           take;
  logic           take_last;
  logic           info_pop;
  logic           keep;
  logic           ready;
  logic           room;
  logic [9:0]     data_level;
  logic           status_write;
  logic           status_pending;
  sector_status_t status;

  // The FIFO level is registered before use, so room is judged from a level up to two cycles old
  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      data_level <= '0;
    else
      data_level <= data_free;
  end

  assign sink_restart = data_in_reset;
  assign take         = decode_out_valid && ready;
  assign take_last    = take && decode_out_last;
  assign load         = record_valid && !record_out.info && (!current_valid || take_last);
  assign info_pop     = record_valid && record_out.info && !current_valid && !status_pending
                        && data_level >= 10'd16;
  assign record_pop   = load || info_pop;
  assign record_first = record_out.value[1] && info_whole;
  assign keep         = !current_discard && !cut_sector && !sink_restart;
  assign room         = data_level >= 10'd3;

  // Report every kept sector, and a dropped one so that the mover gives up its page
  assign status_write = take_last && !sink_restart && !cut_sector && (keep || (current_dropped && !resync));

  assign decode_out_ready = ready;
  assign data_valid       = (take && byte_index == 2'd3 && keep) || (info_pop && !sink_restart)
                            || (status_pending && !sink_restart);

  always_comb begin
    data_word = {WORD_DATA, decode_out_data, word_bytes};
    if (info_pop)
      data_word[33:24] = {WORD_INFO, record_out.value};
    else if (status_pending)
      data_word = {WORD_STATUS, 25'd0, status};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      current_valid   <= 1'b0;
      current_dropped <= 1'b0;
      current_discard <= 1'b0;
      cut_sector      <= 1'b0;
      resync          <= 1'b0;
      info_whole      <= 1'b0;
      ready           <= 1'b0;
      byte_index      <= '0;
      word_bytes      <= '0;
      status_pending  <= 1'b0;
      status          <= '0;
    end else begin
      if (load) begin
        current_dropped <= record_out.value[0];
        current_valid   <= 1'b1;
        current_discard <= record_out.value[0] || ((resync || sink_restart) && !record_first);
        cut_sector      <= sink_restart;
      end else if (take_last) begin
        current_valid <= 1'b0;
      end else if (sink_restart) begin
        cut_sector <= 1'b1;
      end

      if (sink_restart)
        resync <= 1'b1;
      else if (load && record_first && !record_out.value[0])
        resync <= 1'b0;

      // A restart empties the corrected data FIFO, so a block is whole only when it was written after the last one
      if (sink_restart)
        info_whole <= 1'b0;
      else if (info_pop && record_out.start)
        info_whole <= 1'b1;

      status_pending <= status_write;
      if (status_write)
        status <= '{uncorrectable: decode_out_uncorrectable, error_count: decode_out_error_count};

      ready <= room && (load || (current_valid && !take_last));

      if (take) begin
        byte_index <= byte_index + 2'd1;
        word_bytes <= {decode_out_data, word_bytes[23:8]};
      end
    end
  end

endmodule
