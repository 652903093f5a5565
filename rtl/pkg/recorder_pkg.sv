// Recorder constants and descriptor types

package recorder_pkg;

  // Log format
  localparam int PAGE_BYTES          = 16384;
  localparam int PAGE_HEADER_BYTES   = 64;
  localparam int PAGE_DATA_BYTES     = PAGE_BYTES - PAGE_HEADER_BYTES;
  localparam int RECORD_HEADER_BYTES = 12;
  localparam int MAX_FRAME_BYTES     = 1522;
  localparam int MIN_FRAME_BYTES     = 64;
  localparam logic [31:0] PAGE_MAGIC = 32'h5244_5353;   // "SSDR" in byte order
  localparam logic [15:0] PAGE_FORMAT_VERSION = 16'd1;

  // Record flags (byte 10 of the record header)
  localparam int FLAG_FCS_ERROR  = 0;
  localparam int FLAG_TRUNCATED  = 1;
  localparam int FLAG_DROP       = 2;

  // Page header flags
  localparam int PAGE_FLAG_CLOSED_EARLY = 0;
  localparam int PAGE_FLAG_INDEX        = 1;
  localparam int PAGE_FLAG_LAST         = 2;

  // Ring and SDRAM
  localparam int RING_BYTES         = 64 * 1024 * 1024;
  localparam int RING_PAGES         = RING_BYTES / PAGE_BYTES;
  localparam int BURST_BYTES        = 256;
  localparam int BURST_WORDS        = BURST_BYTES / 4;
  localparam int RING_BURST_BITS    = 18;                  // ring byte address bits [25:8]
  localparam int SLOT_BITS          = 12;                  // ring page slot, ring byte address bits [25:14]

  // Requesters of the SDRAM subsystem
  localparam int REQUESTER_CHANNEL0 = 0;                   // channel movers 0..7
  localparam int REQUESTER_WRITER   = 8;
  localparam int REQUESTER_READER   = 9;
  localparam int REQUESTER_BRIDGE   = 10;
  localparam int REQUESTERS         = 11;

  // BCH code
  localparam int SECTOR_BYTES       = 1024;
  localparam int PARITY_BYTES       = 42;
  localparam int CODEWORD_BYTES     = SECTOR_BYTES + PARITY_BYTES;
  localparam int SECTORS_PER_PAGE   = PAGE_BYTES / SECTOR_BYTES;
  localparam int FLASH_PAGE_USED    = SECTORS_PER_PAGE * CODEWORD_BYTES;   // 17,056 bytes

  // Flash geometry (assumed device, full size)
  localparam int CHANNELS           = 8;
  localparam int LUNS               = 4;
  localparam int PLANES             = 2;
  localparam int BLOCKS_PER_LUN     = 2048;
  localparam int PAGES_PER_BLOCK    = 256;
  localparam int FLASH_PAGE_BYTES   = 16384 + 1952;

  // Ports and time
  localparam int PORTS              = 4;
  localparam int STAMP_BITS         = 64;
  localparam int GRAY_BITS          = 4;                   // time base bits [6:3], Gray coded

  // Modes
  typedef enum logic [1:0] {
    MODE_IDLE    = 2'd0,
    MODE_RECORD  = 2'd1,
    MODE_REPLAY  = 2'd2,
    MODE_OFFLOAD = 2'd3
  } mode_t;

  // Channel operations
  typedef enum logic [2:0] {
    OP_PROGRAM      = 3'd0,   // single-plane program of one page
    OP_PROGRAM_PAIR = 3'd1,   // two-plane program of pages g (plane 0) and g + 8 (plane 1)
    OP_READ         = 3'd2,
    OP_ERASE_PAIR   = 3'd3,   // two-plane erase of a block pair
    OP_READ_STATUS  = 3'd4,
    OP_RESET_LUN    = 3'd5,   // RESET LUN (FAh) to row.lun, aborting a running erase at power fail
    OP_PROGRAM_INDEX = 3'd6   // single-plane program of a closing index page built from the command
  } channel_op_t;

  // Flash row address {lun, block, page}; plane is block bit 0
  typedef struct packed {
    logic [1:0]  lun;
    logic [10:0] block;
    logic [7:0]  page;
  } flash_row_t;

  // Page header fields of a closed page; the log writer adds magic, version and CRC in the ring slot
  typedef struct packed {
    logic [31:0] page_number;
    logic [31:0] recording;
    logic [15:0] first_record;
    logic [15:0] used_bytes;
    logic [15:0] record_count;
    logic [15:0] flags;
    logic [63:0] min_stamp;
    logic [63:0] max_stamp;
  } page_header_t;

  // Manager to channel
  typedef struct packed {
    channel_op_t     op;
    logic [3:0]      attempt;
    flash_row_t      row;           // plane 0 row for pairs
    logic [31:0]     page_number;   // g; pages in the run (L + 1) for OP_PROGRAM_INDEX
    logic [SLOT_BITS-1:0] slot;     // ring slot of page g
    logic [SLOT_BITS-1:0] slot_pair; // ring slot of page g + 8 for OP_PROGRAM_PAIR
    logic [31:0]     recording;     // OP_PROGRAM_INDEX only
    logic [31:0]     index_records; // OP_PROGRAM_INDEX only: records whose final byte lies in the run
  } channel_command_t;

  // Channel to manager, one per page (two for a pair, plane 0 first) and one per erase or read
  typedef struct packed {
    channel_op_t     op;
    logic [3:0]      attempt;
    logic [31:0]     page_number;   // the command's page_number (g + 8 for the plane 1 page of a pair)
    flash_row_t      row;
    logic            failed;        // program or erase status FAIL
    logic [15:0]     uncorrectable; // read: one bit per sector
    logic [9:0]      corrected;     // read: corrected bits in the page
  } channel_done_t;

  // Event counters, kept in the register file's counter RAM
  localparam int PORT_EVENTS        = 6;
  localparam int EVENT_FRAMES       = 0;                   // bits of port_events
  localparam int EVENT_FCS_ERRORS   = 1;
  localparam int EVENT_RUNTS        = 2;
  localparam int EVENT_DROPS        = 3;
  localparam int EVENT_SENT         = 4;
  localparam int EVENT_LATE         = 5;

  // Flash manager to register file, one channel's increments
  typedef struct packed {
    logic [2:0]  channel;
    logic [1:0]  programs;        // pages programmed and released, 0..2
    logic        fails;           // program or erase failure
    logic        erases;          // block pair erased
    logic        reads;           // page read
    logic [4:0]  uncorrectable;   // uncorrectable sectors, 0..16
    logic [9:0]  corrected;       // corrected bits
    logic        resets;          // channel reset seen
  } channel_count_t;

endpackage
