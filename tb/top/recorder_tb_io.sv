// Requests from the scenarios to the testbench module

package recorder_tb_io;

  import recorder_pkg::*;
  import recorder_tb_pkg::*;

  typedef enum int {
    REQ_HOST_READ, REQ_HOST_WRITE,
    REQ_PHY_SEND, REQ_PHY_SEND_AT, REQ_PHY_SEND_AFTER_RELEASE, REQ_PHY_CLOCK, REQ_PHY_PERIOD,
    REQ_PHY_STOP_MID_FRAME, REQ_PHY_START, REQ_PHY_HOLD, REQ_PHY_RELEASE,
    REQ_PHY_EXPORT, REQ_FLASH_SCAN, REQ_FLASH_READ, REQ_FLASH_INJECT, REQ_FLASH_FAIL_ERASE, REQ_FLASH_FAIL_PROGRAM,
    REQ_FLASH_EXPORT, REQ_EXPORT,
    REQ_DOMAIN_RESET, REQ_PPS, REQ_POWER_FAIL, REQ_POWER_RESTORE, REQ_SDRAM_LAPSE, REQ_RING_PAGE,
    REQ_HOST_CLOCK_GAP, REQ_HOST_EXPECT_LOSS, REQ_HOST_PAGE, REQ_USB_RESET, REQ_POWER_PULSE
  } request_kind_t;

  typedef struct {
    int            ticket;
    request_kind_t kind;
    int            port;
    int            id;
    bytes_t        data;
    int            arguments [6];
    real           values [3];
    string         text;
  } request_t;

  request_t    requests [$];
  request_t    phy_requests [PORTS][$];
  request_t    flash_requests [CHANNELS][$];
  int          tickets;
  bit          done [int];
  int          status [int];
  logic [31:0] word [int];
  realtime     time_result [int];
  longint      count_result [int];

  // Issue a request and wait until the module has served it
  task automatic call(input request_t r, output int ticket);
    ticket = ++tickets;
    r.ticket = ticket;
    if (r.kind inside {REQ_PHY_SEND, REQ_PHY_SEND_AT, REQ_PHY_SEND_AFTER_RELEASE, REQ_PHY_CLOCK, REQ_PHY_PERIOD,
                       REQ_PHY_STOP_MID_FRAME, REQ_PHY_START, REQ_PHY_HOLD, REQ_PHY_RELEASE, REQ_PHY_EXPORT})
      phy_requests[r.port].push_back(r);
    else if (r.kind inside {REQ_FLASH_SCAN, REQ_FLASH_READ, REQ_FLASH_INJECT, REQ_FLASH_FAIL_ERASE, REQ_FLASH_FAIL_PROGRAM,
                            REQ_FLASH_EXPORT})
      flash_requests[r.port].push_back(r);
    else
      requests.push_back(r);
    while (!done.exists(ticket))
      #20;
    done.delete(ticket);
  endtask

  function automatic request_t make(input request_kind_t kind, input int port = 0);
    request_t r;
    r.kind = kind;
    r.port = port;
    r.id   = 0;
    r.data = {};
    r.text = "";
    foreach (r.arguments[i])
      r.arguments[i] = 0;
    foreach (r.values[i])
      r.values[i] = 0.0;
    return r;
  endfunction

  // State mirrored by the module
  bit      plls_locked;
  bit      sdram_ready;
  bit      port_in_reset [PORTS];
  bit      link_up [PORTS];
  int      phy_queued [PORTS];
  longint  phy_rises [PORTS];
  realtime phy_last_fall [PORTS];
  bit      phy_holding [PORTS];
  bit      power_protected;
  real     power_hold_up;
  bit      power_within_hold_up;
  logic [3:0] led_pins;
  int      pages_closed_now;
  bit      wp_pin;
  realtime wp_asserted_at;

  // Mode changes as the manager takes them: a write of record taken (RECORDING steps), the record_start pulse that
  // ends the preparation, and the last write of idle
  realtime record_write_at;
  realtime record_start_at;
  realtime idle_write_at;

  // Exported by the module on request
  wire_frame_t wire_frames [PORTS][$];

  typedef struct {
    bytes_t  data;
    realtime start_time;
    longint  start_time_base;
    bit      preamble_ok;
  } sent_back_t;

  sent_back_t  sent_back [PORTS][$];
  int          tx_gap_errors [PORTS];
  int          tx_preamble_errors [PORTS];
  int          tx_timing_errors [PORTS];
  int          sdram_errors [2];
  int          flash_errors [CHANNELS];
  int          sdram_errors_at_start [2];
  int          flash_errors_at_start [CHANNELS];
  int          flash_resets [CHANNELS];
  int          host_protocol_errors;
  int          host_timing_errors;
  int          host_losses;
  int          host_stray_bytes;

  // Flash backdoor results
  typedef struct {
    int channel;
    int lun;
    int block;
    int page;
  } flash_location_t;

  typedef struct {
    flash_location_t where;
    bytes_t          head;
  } scan_entry_t;

  scan_entry_t     scan_results [$];
  flash_location_t flash_copies [int][$];
  flash_location_t index_copies [$];
  bytes_t          flash_page;
  bytes_t          ring_page;

  // Channel commands and completions seen at the manager's ports
  typedef struct {
    realtime     at;
    int          channel;
    channel_op_t op;
    int          attempt;
    int          page_number;
    int          pair_number;
    flash_row_t  row;
    longint      power_fail_cycles;
  } command_event_t;

  typedef struct {
    realtime     at;
    int          channel;
    channel_op_t op;
    int          attempt;
    int          page_number;
    flash_row_t  row;
    bit          failed;
    logic [15:0] uncorrectable;
  } done_event_t;

  // A domain reset fired by an event at the manager's ports or at a decoder output
  typedef enum int {EVENT_COMMAND, EVENT_DONE, EVENT_DECODE} event_kind_t;

  typedef struct {
    bit          armed;
    event_kind_t kind;
    int          channel;
    channel_op_t op;
    int          page_number;
    int          block;
    int          delay_cycles;
    string       domain;
    real         width;
  } trigger_t;

  trigger_t trigger;
  bit       trigger_fired;
  realtime  trigger_fired_at;

  command_event_t command_log [$];
  done_event_t    done_log [$];
  int             channel_resets_seen [CHANNELS];
  int             erase_rule_errors;
  int             notice_rule_errors;
  int             erase_after_power_fail;

  // An erase command that the manager had decided before it saw power fail still passes its issue stages and the
  // channel's take, so it may be taken up to this many sys_clk cycles later
  localparam longint ISSUE_CYCLES = 16;

  // Power fail as the manager sees it: pin assertion and the first sys_clk edge with the filter output high
  realtime        power_fail_pin_at;
  realtime        power_fail_seen_at;

endpackage
