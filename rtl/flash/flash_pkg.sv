// Flash channel types

package flash_pkg;

  import recorder_pkg::*;

  // Bus operations of the ONFI bus engine
  typedef enum logic [2:0] {
    BUS_COMMAND = 3'd0,
    BUS_ADDRESS = 3'd1,
    BUS_WRITE   = 3'd2,
    BUS_READ    = 3'd3,
    BUS_WAIT    = 3'd4
  } bus_op_t;

  // ONFI command codes
  localparam logic [7:0] ONFI_READ           = 8'h00;
  localparam logic [7:0] ONFI_READ_CONFIRM   = 8'h30;
  localparam logic [7:0] ONFI_COLUMN         = 8'h06;
  localparam logic [7:0] ONFI_COLUMN_CONFIRM = 8'hE0;
  localparam logic [7:0] ONFI_PROGRAM        = 8'h80;
  localparam logic [7:0] ONFI_PROGRAM_PLANE  = 8'h11;
  localparam logic [7:0] ONFI_PROGRAM_CONFIRM = 8'h10;
  localparam logic [7:0] ONFI_ERASE          = 8'h60;
  localparam logic [7:0] ONFI_ERASE_CONFIRM  = 8'hD0;
  localparam logic [7:0] ONFI_STATUS_ENHANCED = 8'h78;
  localparam logic [7:0] ONFI_SET_FEATURES   = 8'hEF;
  localparam logic [7:0] ONFI_RESET          = 8'hFF;
  localparam logic [7:0] ONFI_RESET_LUN      = 8'hFA;
  localparam logic [7:0] FEATURE_TIMING_MODE = 8'h01;
  localparam logic [7:0] TIMING_MODE_5       = 8'h05;

  // Status register bits
  localparam int STATUS_FAIL  = 0;
  localparam int STATUS_READY = 6;

  // Waits in 20 ns bus cycles
  localparam int WAIT_ADL       = 20;
  localparam int WAIT_CCS       = 25;
  localparam int WAIT_WB_MODE0  = 12;

  // Codeword bytes per flash page, and bytes in the page information block of a read
  localparam int INFO_BYTES = 9;

  // Operation descriptor, sys_clk to onfi_clk
  typedef struct packed {
    channel_op_t          op;
    logic [3:0]           attempt;
    flash_row_t           row;
    logic [31:0]          page_number;
    logic [SLOT_BITS-1:0] slot;
  } descriptor_t;

  // Operation token, sys_clk to onfi_clk; the whole descriptor waits in the descriptor table
  typedef struct packed {
    channel_op_t op;
    logic [1:0]  lun;
  } descriptor_token_t;

  // Controller report, onfi_clk to sys_clk; the mover takes the fields of the operation from its descriptor
  typedef struct packed {
    logic       release_lun;    // the LUN is free again
    logic       forward;        // a completion for the manager
    logic       reset_entry;    // the operation is a RESET LUN, whose descriptor has an entry of its own
    logic [1:0] lun;
    logic       plane1;         // the plane 1 page of a two-plane program, page g + 8 in block + 1
    logic       failed;
  } report_t;

  // Page information carried in front of the codewords of a read
  typedef struct packed {
    logic [2:0]           zero;
    logic [SLOT_BITS-1:0] slot;
    logic [3:0]           attempt;
    flash_row_t           row;
    logic [31:0]          page_number;
  } page_info_t;

  // Corrected sector state, after the words of its sector in the corrected data FIFO, or alone for a sector that
  // a restart cut short
  typedef struct packed {
    logic       uncorrectable;
    logic [5:0] error_count;
  } sector_status_t;

  // Kinds of corrected data FIFO words, in bits 33:32
  typedef enum logic [1:0] {
    WORD_DATA   = 2'd0,         // four corrected bytes, byte 0 in bits 7:0
    WORD_INFO   = 2'd1,         // one byte of page information in bits 31:24, nine in front of a page
    WORD_STATUS = 2'd2          // sector_status_t in the low bits
  } word_kind_t;

endpackage
