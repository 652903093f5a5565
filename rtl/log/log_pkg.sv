// Log datapath helpers

package log_pkg;

  // Record header layout, word 2
  localparam int LENGTH_LSB = 0;
  localparam int PORT_LSB   = 14;
  localparam int FLAGS_LSB  = 16;
  localparam int DROP_BIT   = FLAGS_LSB + recorder_pkg::FLAG_DROP;

  // Header word 2 as the record walker stages it for replay: body words in place of the flags and check
  localparam int REPLAY_WORDS_LSB = 16;

  localparam int HEADER_WORDS      = 3;
  localparam int SLOT_WORDS        = 4096;
  localparam int PAGE_HEADER_WORDS = 16;
  localparam int MAX_RECORD_WORDS  = 3 + (1522 + 3) / 4;
  localparam int MARKER_WORDS      = 4;

  // Build header word 2 with the header check left zero
  function automatic logic [31:0] header_word2(input logic [13:0] length, input logic [1:0] port,
                                               input logic fcs_error, input logic truncated, input logic drop);
    logic [7:0] flags;
    flags = '0;
    flags[recorder_pkg::FLAG_FCS_ERROR] = fcs_error;
    flags[recorder_pkg::FLAG_TRUNCATED] = truncated;
    flags[recorder_pkg::FLAG_DROP]      = drop;
    return {8'h00, flags, port, length};
  endfunction

  // Advance the header check over one byte, most significant bit first
  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc ^ data;
    for (int i = 0; i < 8; i++)
      value = value[7] ? ((value << 1) ^ 8'h07) : (value << 1);
    return value;
  endfunction

  // Contribution of one header word to the header check, when the given number of header bytes follow it
  function automatic logic [7:0] crc8_contribution(input logic [31:0] word, input int word_bytes, input int trailing);
    logic [7:0] value;
    value = '0;
    for (int b = 0; b < word_bytes; b++)
      value = crc8_byte(value, word[8*b +: 8]);
    for (int b = 0; b < trailing; b++)
      value = crc8_byte(value, 8'h00);
    return value;
  endfunction

  // Word bits that feed each bit of the header check. The check has initial value zero, so it is linear and
  // equals the XOR of the three words' contributions. Each bit then maps onto a balanced XOR tree.
  function automatic logic [7:0][31:0] crc8_masks(input int word_bytes, input int trailing);
    logic [7:0][31:0] masks;
    logic [7:0]       column;
    masks = '0;
    for (int i = 0; i < 8 * word_bytes; i++) begin
      column = crc8_contribution(32'(1) << i, word_bytes, trailing);
      for (int j = 0; j < 8; j++)
        masks[j][i] = column[j];
    end
    return masks;
  endfunction

  localparam logic [7:0][31:0] CHECK_MASKS_WORD0 = crc8_masks(4, 7);
  localparam logic [7:0][31:0] CHECK_MASKS_WORD1 = crc8_masks(4, 3);
  localparam logic [7:0][31:0] CHECK_MASKS_WORD2 = crc8_masks(3, 0);
  localparam logic [7:0][31:0] CHECK_MASKS_STEP  = crc8_masks(4, 0);

  // Advance the header check over four zero bytes. The check of a word that follows is then the XOR of this and
  // the word's own check from state zero, and the check over all 12 header bytes is zero when byte 11 is right.
  function automatic logic [7:0] crc8_advance(input logic [7:0] crc);
    logic [7:0] value;
    value = crc;
    for (int b = 0; b < 4; b++)
      value = crc8_byte(value, 8'h00);
    return value;
  endfunction

  // Apply one set of masks to a word
  function automatic logic [7:0] crc8_spread(input logic [31:0] word, input logic [7:0][31:0] masks);
    logic [7:0] value;
    for (int j = 0; j < 8; j++)
      value[j] = ^(word & masks[j]);
    return value;
  endfunction

  // Advance the page header CRC over one byte. This is the IEEE 802.3 CRC-32 of the Ethernet FCS (reflected,
  // polynomial 0x04C11DB7), started from all ones and inverted at the end by the caller.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] result;
    result = crc;
    for (int i = 0; i < 8; i++)
      result = (result >> 1) ^ ((result[0] ^ data[i]) ? 32'hEDB8_8320 : 32'h0000_0000);
    return result;
  endfunction

  // Page header word in slot order; word 15 carries the finished CRC
  function automatic logic [31:0] page_header_word(input recorder_pkg::page_header_t header, input logic [31:0] crc,
                                                   input logic [3:0] index);
    unique case (index)
      4'd0:    return recorder_pkg::PAGE_MAGIC;
      4'd1:    return {header.flags, recorder_pkg::PAGE_FORMAT_VERSION};
      4'd2:    return header.page_number;
      4'd3:    return header.recording;
      4'd4:    return {header.used_bytes, header.first_record};
      4'd5:    return {16'h0000, header.record_count};
      4'd6:    return header.min_stamp[31:0];
      4'd7:    return header.min_stamp[63:32];
      4'd8:    return header.max_stamp[31:0];
      4'd9:    return header.max_stamp[63:32];
      4'd15:   return ~crc;
      default: return 32'h0000_0000;
    endcase
  endfunction

endpackage
