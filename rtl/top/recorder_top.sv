// Recorder image top level

module recorder_top
  import recorder_pkg::*;
#(
  parameter int BLOCKS_PER_LUN_CONFIG  = BLOCKS_PER_LUN,
  parameter int PAGES_PER_BLOCK_CONFIG = PAGES_PER_BLOCK,
  parameter int RING_PAGES_CONFIG      = RING_PAGES,
  parameter int HOLDOFF_PAGES_CONFIG   = 3072
) (
  input  logic        ref_clk,

  input  logic [3:0]  rgmii_rxc,
  input  logic [3:0]  rgmii_rx_ctl,
  input  logic [15:0] rgmii_rxd,
  output logic [3:0]  rgmii_txc,
  output logic [3:0]  rgmii_tx_ctl,
  output logic [15:0] rgmii_txd,

  output tri          phy_mdc,
  inout  tri          phy_mdio,
  output tri          phy_reset_n,
  input  logic        power_fail_n,
  input  logic        pps,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  tri   [31:0] sdram_a_dq,

  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  tri   [31:0] sdram_b_dq,

  output logic [3:0]  led,

  inout  tri   [63:0] onfi_dq,
  output logic [7:0]  onfi_cle,
  output logic [7:0]  onfi_ale,
  output logic [7:0]  onfi_we_n,
  output logic [7:0]  onfi_re_n,
  output logic [7:0]  onfi_ce_n,
  input  logic [7:0]  onfi_rb_n,
  output logic        onfi_wp_n,

  input  logic        usb_clk,
  inout  tri   [7:0]  usb_data,
  input  logic        usb_rxf_n,
  input  logic        usb_txe_n,
  output logic        usb_rd_n,
  output logic        usb_wr_n,
  output logic        usb_oe_n,
  output logic        usb_siwu_n
);

  // Clocks and resets
  logic sys_clk;
  logic sdram_clk;
  logic txc_clk;
  logic ecc_clk;
  logic onfi_clk;
  logic onfi_strobe_clk;
  logic onfi_capture_clk;
  logic sys_rst;
  logic ecc_rst;
  logic onfi_rst;
  logic plls_locked;

  clock_reset clocks (
    .ref_clk,
    .sys_clk, .sdram_clk, .txc_clk, .ecc_clk, .onfi_clk, .onfi_strobe_clk, .onfi_capture_clk,
    .sys_rst, .ecc_rst, .onfi_rst, .plls_locked
  );

  // Domain reset copies, one per unit
  // Each copy releases one cycle after its domain reset, so every unit of a domain still leaves reset in the same
  // cycle. Copies keep the reset nets local, because one driver for a whole domain congests the routing around it.
  logic timer_rst;
  logic sdram_rst;
  logic log_rst;
  logic manager_rst;
  logic bridge_rst;
  logic registers_rst;
  logic top_rst;

  reset_copy timer_reset_copy     (.clk(sys_clk), .source_rst(sys_rst), .rst(timer_rst));
  reset_copy sdram_reset_copy     (.clk(sys_clk), .source_rst(sys_rst), .rst(sdram_rst));
  reset_copy log_reset_copy       (.clk(sys_clk), .source_rst(sys_rst), .rst(log_rst));
  reset_copy manager_reset_copy   (.clk(sys_clk), .source_rst(sys_rst), .rst(manager_rst));
  reset_copy bridge_reset_copy    (.clk(sys_clk), .source_rst(sys_rst), .rst(bridge_rst));
  reset_copy registers_reset_copy (.clk(sys_clk), .source_rst(sys_rst), .rst(registers_rst));
  reset_copy top_reset_copy       (.clk(sys_clk), .source_rst(sys_rst), .rst(top_rst));

  // Board inputs
  logic power_fail_sampled;
  logic power_fail;

  sync_bits #(.WIDTH(1), .STAGES(2)) power_fail_sync (
    .clk(sys_clk), .rst(top_rst), .async_in(!power_fail_n), .sync_out(power_fail_sampled)
  );

  // Filter power-fail glitches
  level_filter #(.SAMPLES(64)) power_fail_filter (
    .clk(sys_clk), .rst(top_rst), .level_in(power_fail_sampled), .level_out(power_fail)
  );

  // PHY management released after power-up
  // MDC and MDIO are left released because the PHYs strap their own RGMII mode and delays. They go through
  // explicit tristate pads, because a constant 1'bz loses its tristate in synthesis and the pad is then driven.
  OBZ mdc_pad (.I(1'b0), .T(1'b1), .O(phy_mdc));
  BB  mdio_pad (.I(1'b0), .T(1'b1), .O(), .B(phy_mdio));

  assign phy_reset_n = sys_rst ? 1'b0 : 1'bz;

  // Time base
  logic [63:0] time_now;
  logic [GRAY_BITS-1:0] time_gray;
  logic [63:7]  time_epoch_delayed;
  logic [63:0] pps_time;
  logic        time_set_valid;
  logic [63:0] time_set_value;
  logic        time_set_refused;
  logic [1:0]  mode;
  logic        busy;

  time_base timer (
    .sys_clk, .sys_rst(timer_rst),
    .set_valid(time_set_valid), .set_value(time_set_value),
    .set_enable(mode == MODE_IDLE && !busy),
    .set_refused(time_set_refused),
    .pps_async(pps),
    .time_now, .time_gray, .time_epoch_delayed, .pps_time
  );

  // Capture and replay ports
  logic        record_enable;
  logic        counters_clear;
  logic        rx_frame_valid [PORTS];
  logic        rx_frame_ready [PORTS];
  logic [63:0] rx_frame_stamp     [PORTS];
  logic [13:0] rx_frame_length    [PORTS];
  logic        rx_frame_fcs_error [PORTS];
  logic        rx_frame_truncated [PORTS];
  logic [15:0] rx_frame_dropped   [PORTS];
  logic        rx_data_valid [PORTS];
  logic        rx_data_ready [PORTS];
  logic [31:0] rx_data            [PORTS];
  logic        rx_data_last [PORTS];
  logic        rx_stopped [PORTS];
  logic        tx_frame_valid [PORTS];
  logic        tx_frame_ready [PORTS];
  logic [63:0] tx_frame_due       [PORTS];
  logic [13:0] tx_frame_length    [PORTS];
  logic        tx_data_valid [PORTS];
  logic        tx_data_ready [PORTS];
  logic [31:0] tx_data            [PORTS];
  logic        tx_data_last [PORTS];
  logic [3:0]  link_up;
  logic [3:0]  port_in_reset;
  logic [PORT_EVENTS-1:0] port_events [PORTS];
  logic [1:0]  port_link          [PORTS];

  for (genvar port = 0; port < PORTS; port++) begin : ports
    logic port_rst;

    reset_copy sys_reset_copy (.clk(sys_clk), .source_rst(sys_rst), .rst(port_rst));

    capture_port capture (
      .rgmii_rxc(rgmii_rxc[port]), .rgmii_rx_ctl(rgmii_rx_ctl[port]), .rgmii_rxd(rgmii_rxd[4*port +: 4]),
      .rgmii_txc(rgmii_txc[port]), .rgmii_tx_ctl(rgmii_tx_ctl[port]), .rgmii_txd(rgmii_txd[4*port +: 4]),
      .sys_clk, .sys_rst(port_rst), .txc_clk,
      .time_gray, .time_epoch_delayed, .time_now,
      .record_enable,
      .rx_frame_valid(rx_frame_valid[port]), .rx_frame_ready(rx_frame_ready[port]),
      .rx_frame_stamp(rx_frame_stamp[port]), .rx_frame_length(rx_frame_length[port]),
      .rx_frame_fcs_error(rx_frame_fcs_error[port]), .rx_frame_truncated(rx_frame_truncated[port]),
      .rx_frame_dropped(rx_frame_dropped[port]),
      .rx_data_valid(rx_data_valid[port]), .rx_data_ready(rx_data_ready[port]),
      .rx_data(rx_data[port]), .rx_data_last(rx_data_last[port]), .rx_stopped(rx_stopped[port]),
      .tx_frame_valid(tx_frame_valid[port]), .tx_frame_ready(tx_frame_ready[port]),
      .tx_frame_due(tx_frame_due[port]), .tx_frame_length(tx_frame_length[port]),
      .tx_data_valid(tx_data_valid[port]), .tx_data_ready(tx_data_ready[port]),
      .tx_data(tx_data[port]), .tx_data_last(tx_data_last[port]),
      .link_up(link_up[port]), .port_in_reset(port_in_reset[port]),
      .port_events(port_events[port])
    );

    assign port_link[port] = {port_in_reset[port], link_up[port]};
  end

  // SDRAM ring ports
  logic [REQUESTERS-1:0] ring_request_valid;
  logic [REQUESTERS-1:0] ring_request_ready;
  logic [REQUESTERS-1:0] ring_request_write;
  logic [REQUESTERS-1:0][17:0] ring_request_burst;
  logic [REQUESTERS-1:0] ring_write_valid;
  logic [REQUESTERS-1:0] ring_write_ready;
  logic [REQUESTERS-1:0][31:0] ring_write_data;
  logic [REQUESTERS-1:0] ring_write_done;
  logic [REQUESTERS-1:0] ring_read_valid;
  logic [REQUESTERS-1:0] ring_read_ready;
  logic [REQUESTERS-1:0][31:0] ring_read_data;
  logic [REQUESTERS-1:0] ring_read_last;
  logic                  sdram_init_done;

  sdram_subsystem sdram (
    .sys_clk, .sys_rst(sdram_rst), .sdram_clk,
    .sdram_a_clk, .sdram_a_cke, .sdram_a_cs_n, .sdram_a_ras_n, .sdram_a_cas_n, .sdram_a_we_n,
    .sdram_a_ba, .sdram_a_addr, .sdram_a_dqm, .sdram_a_dq,
    .sdram_b_clk, .sdram_b_cke, .sdram_b_cs_n, .sdram_b_ras_n, .sdram_b_cas_n, .sdram_b_we_n,
    .sdram_b_ba, .sdram_b_addr, .sdram_b_dqm, .sdram_b_dq,
    .ring_request_valid, .ring_request_ready, .ring_request_write, .ring_request_burst,
    .ring_write_valid, .ring_write_ready, .ring_write_data, .ring_write_done,
    .ring_read_valid, .ring_read_ready, .ring_read_data, .ring_read_last,
    .init_done(sdram_init_done)
  );

  // Log datapath
  logic         page_close_valid;
  logic         page_close_ready;
  page_header_t page_close_header;
  logic [11:0]  page_close_slot;
  logic [31:0]  ring_tail_page;
  logic         record_start;
  logic         record_stop;
  logic         record_stopped;
  logic [31:0]  recording;
  logic         replay_start;
  logic [31:0]  replay_first_page;
  logic [31:0]  replay_last_page;
  logic [63:0]  replay_start_time;
  logic [63:0]  replay_start_time_register;
  logic [31:0]  replay_lead;
  logic         replay_go;
  logic         replay_stop;
  logic         replay_done;
  logic [31:0]  reader_page;
  logic         reader_page_present;
  logic [15:0]  reader_page_uncorrectable;
  logic         reader_page_consumed;
  logic [31:0]  walker_drops;
  logic [31:0]  records_logged;
  logic [31:0]  pages_closed_by_writer;

  log_datapath #(.RING_PAGES(RING_PAGES_CONFIG)) log (
    .sys_clk, .sys_rst(log_rst),
    .rx_frame_valid, .rx_frame_ready, .rx_frame_stamp, .rx_frame_length, .rx_frame_fcs_error,
    .rx_frame_truncated, .rx_frame_dropped,
    .rx_data_valid, .rx_data_ready, .rx_data, .rx_data_last, .rx_stopped,
    .tx_frame_valid, .tx_frame_ready, .tx_frame_due, .tx_frame_length,
    .tx_data_valid, .tx_data_ready, .tx_data, .tx_data_last,
    .writer_ring_request_valid(ring_request_valid[REQUESTER_WRITER]),
    .writer_ring_request_ready(ring_request_ready[REQUESTER_WRITER]),
    .writer_ring_request_write(ring_request_write[REQUESTER_WRITER]),
    .writer_ring_request_burst(ring_request_burst[REQUESTER_WRITER]),
    .writer_ring_write_valid(ring_write_valid[REQUESTER_WRITER]),
    .writer_ring_write_ready(ring_write_ready[REQUESTER_WRITER]),
    .writer_ring_write_data(ring_write_data[REQUESTER_WRITER]),
    .writer_ring_write_done(ring_write_done[REQUESTER_WRITER]),
    .writer_ring_read_valid(ring_read_valid[REQUESTER_WRITER]),
    .writer_ring_read_ready(ring_read_ready[REQUESTER_WRITER]),
    .writer_ring_read_data(ring_read_data[REQUESTER_WRITER]),
    .writer_ring_read_last(ring_read_last[REQUESTER_WRITER]),
    .reader_ring_request_valid(ring_request_valid[REQUESTER_READER]),
    .reader_ring_request_ready(ring_request_ready[REQUESTER_READER]),
    .reader_ring_request_write(ring_request_write[REQUESTER_READER]),
    .reader_ring_request_burst(ring_request_burst[REQUESTER_READER]),
    .reader_ring_write_valid(ring_write_valid[REQUESTER_READER]),
    .reader_ring_write_ready(ring_write_ready[REQUESTER_READER]),
    .reader_ring_write_data(ring_write_data[REQUESTER_READER]),
    .reader_ring_write_done(ring_write_done[REQUESTER_READER]),
    .reader_ring_read_valid(ring_read_valid[REQUESTER_READER]),
    .reader_ring_read_ready(ring_read_ready[REQUESTER_READER]),
    .reader_ring_read_data(ring_read_data[REQUESTER_READER]),
    .reader_ring_read_last(ring_read_last[REQUESTER_READER]),
    .record_start, .recording, .record_stop, .record_stopped,
    .page_close_valid, .page_close_ready, .page_close_header, .page_close_slot,
    .ring_tail_page,
    .replay_start, .replay_first_page, .replay_last_page, .replay_start_time, .replay_lead({32'd0, replay_lead}),
    .replay_go, .time_now, .replay_done, .replay_stop,
    .reader_page, .reader_page_present, .reader_page_uncorrectable, .reader_page_consumed,
    .walker_drop_count(walker_drops), .records_logged, .pages_closed(pages_closed_by_writer)
  );

  // Flash manager
  logic [CHANNELS-1:0] command_valid;
  logic [CHANNELS-1:0] command_ready;
  channel_command_t    command [CHANNELS];
  logic [CHANNELS-1:0] done_valid;
  logic [CHANNELS-1:0] done_ready;
  channel_done_t       done [CHANNELS];
  logic [CHANNELS-1:0] channel_reset;

  logic        mode_write;
  logic [1:0]  mode_write_value;
  logic        mode_write_refused;
  logic [31:0] offload_start;
  logic [31:0] offload_count;
  logic [31:0] offload_page;
  logic        offload_page_request;
  logic        offload_page_present;
  logic [11:0] offload_page_slot;
  logic        offload_page_consumed;
  logic        ring_full;
  logic        replay_holding_off;
  logic        power_fail_seen;
  logic        closing_index_written;
  logic        index_valid;
  logic [31:0] pages_closed;
  logic [31:0] pages_programmed;
  logic [31:0] pages_read;
  logic [31:0] ring_pages_used;
  logic [31:0] last_page;
  logic           channel_count_valid;
  channel_count_t channel_count;
  logic        error_program_failure;
  logic        error_uncorrectable;
  logic        error_channel_reset;
  logic        error_indicator;

  flash_manager #(
    .BLOCKS_PER_LUN(BLOCKS_PER_LUN_CONFIG),
    .PAGES_PER_BLOCK(PAGES_PER_BLOCK_CONFIG),
    .RING_PAGES(RING_PAGES_CONFIG),
    .HOLDOFF_PAGES(HOLDOFF_PAGES_CONFIG)
  ) manager (
    .sys_clk, .sys_rst(manager_rst),
    .command_valid, .command_ready, .command,
    .done_valid, .done_ready, .done,
    .channel_reset,
    .page_close_valid, .page_close_ready, .page_close_header, .page_close_slot,
    .ring_tail_page,
    .record_start, .record_stop, .record_stopped,
    .replay_start, .replay_first_page, .replay_last_page, .replay_start_time, .replay_lead,
    .replay_go, .replay_stop, .replay_done,
    .reader_page, .reader_page_present, .reader_page_uncorrectable, .reader_page_consumed,
    .offload_page, .offload_page_request, .offload_page_present, .offload_page_slot, .offload_page_consumed,
    .record_enable,
    .mode_write, .mode_write_value, .mode_write_refused, .mode, .busy,
    .replay_start_time_register, .offload_start, .offload_count,
    .ring_full, .replay_holding_off, .power_fail_seen, .closing_index_written, .index_valid,
    .recording, .pages_closed, .pages_programmed, .pages_read, .ring_pages_used, .last_page,
    .channel_count_valid, .channel_count,
    .error_program_failure, .error_uncorrectable, .error_channel_reset,
    .power_fail, .onfi_wp_n,
    .sdram_ready(sdram_init_done)
  );

  // Flash channels
  logic [CHANNELS-1:0] decode_in_valid;
  logic [CHANNELS-1:0] decode_in_ready;
  logic [7:0]          decode_in_data  [CHANNELS];
  logic [CHANNELS-1:0] decode_out_valid;
  logic [CHANNELS-1:0] decode_out_ready;
  logic [7:0]          decode_out_data [CHANNELS];
  logic [CHANNELS-1:0] decode_out_last;
  logic [CHANNELS-1:0] decode_out_uncorrectable;
  logic [5:0]          decode_out_error_count [CHANNELS];
  logic [31:0]         flash_programs      [CHANNELS];
  logic [31:0]         flash_fails         [CHANNELS];
  logic [31:0]         flash_erases        [CHANNELS];
  logic [31:0]         flash_reads         [CHANNELS];
  logic [31:0]         flash_uncorrectable [CHANNELS];
  logic [31:0]         flash_corrected     [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : channels
    logic channel_sys_rst;
    logic channel_ecc_rst;
    logic channel_onfi_rst;

    reset_copy sys_reset_copy  (.clk(sys_clk),  .source_rst(sys_rst),  .rst(channel_sys_rst));
    reset_copy ecc_reset_copy  (.clk(ecc_clk),  .source_rst(ecc_rst),  .rst(channel_ecc_rst));
    reset_copy onfi_reset_copy (.clk(onfi_clk), .source_rst(onfi_rst), .rst(channel_onfi_rst));

    flash_channel #(.CHANNEL(channel)) flash (
      .sys_clk, .sys_rst(channel_sys_rst), .ecc_clk, .ecc_rst(channel_ecc_rst), .onfi_clk, .onfi_strobe_clk,
      .onfi_capture_clk, .onfi_rst(channel_onfi_rst),
      .command_valid(command_valid[channel]), .command_ready(command_ready[channel]), .command(command[channel]),
      .done_valid(done_valid[channel]), .done_ready(done_ready[channel]), .done(done[channel]),
      .channel_reset(channel_reset[channel]),
      .ring_request_valid(ring_request_valid[channel]), .ring_request_ready(ring_request_ready[channel]),
      .ring_request_write(ring_request_write[channel]), .ring_request_burst(ring_request_burst[channel]),
      .ring_write_valid(ring_write_valid[channel]), .ring_write_ready(ring_write_ready[channel]),
      .ring_write_data(ring_write_data[channel]), .ring_write_done(ring_write_done[channel]),
      .ring_read_valid(ring_read_valid[channel]), .ring_read_ready(ring_read_ready[channel]),
      .ring_read_data(ring_read_data[channel]), .ring_read_last(ring_read_last[channel]),
      .decode_in_valid(decode_in_valid[channel]), .decode_in_ready(decode_in_ready[channel]),
      .decode_in_data(decode_in_data[channel]),
      .decode_out_valid(decode_out_valid[channel]), .decode_out_ready(decode_out_ready[channel]),
      .decode_out_data(decode_out_data[channel]), .decode_out_last(decode_out_last[channel]),
      .decode_out_uncorrectable(decode_out_uncorrectable[channel]),
      .decode_out_error_count(decode_out_error_count[channel]),
      .onfi_dq(onfi_dq[8*channel +: 8]), .onfi_cle(onfi_cle[channel]), .onfi_ale(onfi_ale[channel]),
      .onfi_we_n(onfi_we_n[channel]), .onfi_re_n(onfi_re_n[channel]), .onfi_ce_n(onfi_ce_n[channel]),
      .onfi_rb_n(onfi_rb_n[channel]),
      .programs(flash_programs[channel]), .fails(flash_fails[channel]), .erases(flash_erases[channel]),
      .reads(flash_reads[channel]), .uncorrectable_sectors(flash_uncorrectable[channel]),
      .corrected_bits(flash_corrected[channel])
    );
  end

  decoder_pool decoders (
    .ecc_clk, .ecc_rst,
    .decode_in_valid, .decode_in_ready, .decode_in_data,
    .decode_out_valid, .decode_out_ready, .decode_out_data, .decode_out_last,
    .decode_out_uncorrectable, .decode_out_error_count
  );

  // Error events for the sticky register
  logic [31:0] walker_drops_seen;
  logic        dropped_frame;
  logic        walker_drop;

  always_ff @(posedge sys_clk or posedge top_rst) begin
    if (top_rst) begin
      dropped_frame     <= 1'b0;
      walker_drop       <= 1'b0;
      walker_drops_seen <= '0;
    end else begin
      dropped_frame <= 1'b0;
      for (int port = 0; port < PORTS; port++)
        if (port_events[port][EVENT_DROPS])
          dropped_frame <= 1'b1;
      walker_drops_seen <= walker_drops;
      walker_drop       <= (walker_drops != walker_drops_seen);
    end
  end

  // Host bridge and registers
  logic        register_request_valid;
  logic        register_request_ready;
  logic        register_request_write;
  logic [15:0] register_request_address;
  logic [31:0] register_request_data;
  logic        register_response_valid;
  logic [31:0] register_response_data;
  logic        register_response_refused;
  logic        usb_clk_present;

  host_bridge bridge (
    .usb_clk, .usb_data, .usb_rxf_n, .usb_txe_n, .usb_rd_n, .usb_wr_n, .usb_oe_n, .usb_siwu_n,
    .sys_clk, .sys_rst(bridge_rst),
    .register_request_valid, .register_request_ready, .register_request_write,
    .register_request_address, .register_request_data,
    .register_response_valid, .register_response_data, .register_response_refused,
    .offload_page, .offload_page_request, .offload_page_present, .offload_page_slot, .offload_page_consumed,
    .offload_enable(mode == MODE_OFFLOAD),
    .ring_request_valid(ring_request_valid[REQUESTER_BRIDGE]),
    .ring_request_ready(ring_request_ready[REQUESTER_BRIDGE]),
    .ring_request_write(ring_request_write[REQUESTER_BRIDGE]),
    .ring_request_burst(ring_request_burst[REQUESTER_BRIDGE]),
    .ring_write_valid(ring_write_valid[REQUESTER_BRIDGE]),
    .ring_write_ready(ring_write_ready[REQUESTER_BRIDGE]),
    .ring_write_data(ring_write_data[REQUESTER_BRIDGE]),
    .ring_write_done(ring_write_done[REQUESTER_BRIDGE]),
    .ring_read_valid(ring_read_valid[REQUESTER_BRIDGE]),
    .ring_read_ready(ring_read_ready[REQUESTER_BRIDGE]),
    .ring_read_data(ring_read_data[REQUESTER_BRIDGE]),
    .ring_read_last(ring_read_last[REQUESTER_BRIDGE]),
    .usb_clk_present
  );

  register_file registers (
    .sys_clk, .sys_rst(registers_rst),
    .register_request_valid, .register_request_ready, .register_request_write,
    .register_request_address, .register_request_data,
    .register_response_valid, .register_response_data, .register_response_refused,
    .mode_write, .mode_write_value, .mode_write_refused, .mode, .busy,
    .time_now, .time_set_valid, .time_set_value, .time_set_refused, .pps_time,
    .replay_start_time(replay_start_time_register), .replay_lead,
    .offload_start, .offload_count,
    .plls_locked, .ring_full, .replay_holding_off, .power_fail_seen, .closing_index_written, .index_valid,
    .offload_active(offload_page_request),
    .error_program_failure, .error_uncorrectable,
    .error_dropped_frame(dropped_frame), .error_walker_drop(walker_drop), .error_channel_reset, .error_indicator,
    .port_events, .port_link,
    .channel_count_valid, .channel_count,
    .walker_drops, .pages_closed, .pages_programmed, .pages_read, .ring_pages_used, .recording, .last_page,
    .counters_clear
  );

  // Status LEDs
  assign led[0] = plls_locked;
  assign led[1] = (mode == MODE_RECORD);
  assign led[2] = (mode == MODE_REPLAY) || (mode == MODE_OFFLOAD);
  assign led[3] = error_indicator;

endmodule
