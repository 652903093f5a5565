// Capture and replay port

module capture_port
  import recorder_pkg::*;
#(
  parameter int RX_DELAY_TAPS = 36,
  parameter int RX_FIFO_WORDS = 2048,
  parameter int TX_FIFO_WORDS = 2048
) (
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        txc_clk,
  input  logic [3:0]  time_gray,
  input  logic [63:7] time_epoch_delayed,
  // Bits [2:0] of the count are always zero, so they are not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] time_now,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        record_enable,
  output logic        rx_frame_valid,
  input  logic        rx_frame_ready,
  output logic [63:0] rx_frame_stamp,
  output logic [13:0] rx_frame_length,
  output logic        rx_frame_fcs_error,
  output logic        rx_frame_truncated,
  output logic [15:0] rx_frame_dropped,
  output logic        rx_data_valid,
  input  logic        rx_data_ready,
  output logic [31:0] rx_data,
  output logic        rx_data_last,
  output logic        rx_stopped,
  input  logic        tx_frame_valid,
  output logic        tx_frame_ready,
  input  logic [63:0] tx_frame_due,
  input  logic [13:0] tx_frame_length,
  input  logic        tx_data_valid,
  output logic        tx_data_ready,
  input  logic [31:0] tx_data,
  input  logic        tx_data_last,
  output logic        link_up,
  output logic        port_in_reset,
  output logic [PORT_EVENTS-1:0] port_events
);

  // Receive clock and its two resets
  // rx_rst follows sys_rst only and clears the committed side of the receive FIFO. rx_stage_rst also follows
  // the clock monitor's hold, which is set asynchronously by sys_rst, and clears everything else on rx_clk.
  logic rx_clk;
  logic rx_rst;
  logic rx_stage_rst;
  logic hold;

  assign rx_clk = rgmii_rxc;

  reset_sync rx_reset_sync       (.clk(rx_clk), .async_rst(sys_rst), .rst(rx_rst));
  reset_sync rx_stage_reset_sync (.clk(rx_clk), .async_rst(hold),    .rst(rx_stage_rst));

  // Watch the receive clock
  rx_clock_monitor clock_monitor (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .sys_clk(sys_clk),
    .sys_rst(sys_rst),
    .clock_present(link_up),
    .hold(hold)
  );

  assign port_in_reset = hold;

  // Receive I/O
  logic       rx_dv;
  logic       rx_er;
  logic [7:0] rx_byte;
  logic       rx_preamble;
  logic       rx_sfd;

  rgmii_rx_io #(.DELAY_TAPS(RX_DELAY_TAPS)) rx_io (
    .rx_clk(rx_clk),
    .rx_rst(rx_stage_rst),
    .rgmii_rx_ctl(rgmii_rx_ctl),
    .rgmii_rxd(rgmii_rxd),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte),
    .rx_preamble(rx_preamble),
    .rx_sfd(rx_sfd)
  );

  // Synchronize the record enable
  logic record_enable_rx;

  sync_bits #(.WIDTH(1)) record_enable_sync (
    .clk(rx_clk), .rst(rx_rst), .async_in(record_enable), .sync_out(record_enable_rx)
  );

  // Take frames 32 cycles after the enable rises
  // The time base is set only while record_enable is low, and its delayed epoch can need 16 cycles to follow a
  // set, so the wait keeps a stale epoch out of every stamp.
  logic [5:0] enable_age;
  logic       record_active;

  assign record_active = enable_age[5];

  always_ff @(posedge rx_clk or posedge rx_rst) begin
    if (rx_rst)
      enable_age <= '0;
    else if (!record_enable_rx)
      enable_age <= '0;
    else if (!record_active)
      enable_age <= enable_age + 1'b1;
  end

  // Receive MAC and time stamp
  logic        sfd_accept;
  logic        frame_start;
  logic        word_valid;
  logic [31:0] word_data;
  logic        frame_end;
  logic        frame_keep;
  logic [13:0] frame_length;
  logic        frame_fcs_error;
  logic        frame_truncated;
  logic        runt_event;
  logic [63:0] frame_stamp;

  rx_mac mac_receive (
    .rx_clk(rx_clk),
    .rx_rst(rx_stage_rst),
    .rx_dv(rx_dv),
    .rx_er(rx_er),
    .rx_byte(rx_byte),
    .rx_preamble(rx_preamble),
    .rx_sfd(rx_sfd),
    .record_enable(record_active),
    .sfd_accept(sfd_accept),
    .frame_start(frame_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_end(frame_end),
    .frame_keep(frame_keep),
    .frame_length(frame_length),
    .frame_fcs_error(frame_fcs_error),
    .frame_truncated(frame_truncated),
    .runt_event(runt_event)
  );

  rx_stamp stamp_capture (
    .rx_clk(rx_clk),
    .rx_rst(rx_rst),
    .time_gray(time_gray),
    .time_epoch_delayed(time_epoch_delayed),
    .sample(sfd_accept),
    .stamp(frame_stamp)
  );

  // Receive FIFO
  // Clear the pending drop count in the last cycle of the enable wait. Drops at the end of a recording then
  // reach a frame of that recording that commits after record_enable fell, and never a frame of the next one.
  logic drop_event;
  logic drops_clear;
  logic accepting;

  assign drops_clear = record_enable_rx && enable_age == 6'd31;

  // Count the enable wait as accepting. The stopped flag then falls 32 cycles before the first frame can be
  // taken, so a flag still high from before a short recording never hides a frame of it.
  assign accepting = record_enable_rx || record_active;

  rx_frame_fifo #(.DEPTH(RX_FIFO_WORDS)) rx_fifo (
    .write_clk(rx_clk),
    .write_rst(rx_rst),
    .write_stage_rst(rx_stage_rst),
    .frame_start(frame_start),
    .word_valid(word_valid),
    .word_data(word_data),
    .frame_end(frame_end),
    .frame_keep(frame_keep),
    .frame_stamp(frame_stamp),
    .frame_length(frame_length),
    .frame_fcs_error(frame_fcs_error),
    .frame_truncated(frame_truncated),
    .drops_clear(drops_clear),
    .accepting(accepting),
    .drop_event(drop_event),
    .read_clk(sys_clk),
    .read_rst(sys_rst),
    .rx_frame_valid(rx_frame_valid),
    .rx_frame_ready(rx_frame_ready),
    .rx_frame_stamp(rx_frame_stamp),
    .rx_frame_length(rx_frame_length),
    .rx_frame_fcs_error(rx_frame_fcs_error),
    .rx_frame_truncated(rx_frame_truncated),
    .rx_frame_dropped(rx_frame_dropped),
    .rx_data_valid(rx_data_valid),
    .rx_data_ready(rx_data_ready),
    .rx_data(rx_data),
    .rx_data_last(rx_data_last),
    .rx_stopped(rx_stopped)
  );

  // Bring receive events to sys_clk
  // The source toggles are cleared by rx_rst and not by rx_stage_rst, so that a clock-loss reset cannot
  // produce a false event.
  logic runt_pulse;
  logic drop_pulse;

  pulse_sync runt_crossing (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(runt_event),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_pulse(runt_pulse)
  );

  pulse_sync drop_crossing (
    .src_clk(rx_clk), .src_rst(rx_rst), .src_pulse(drop_event),
    .dst_clk(sys_clk), .dst_rst(sys_rst), .dst_pulse(drop_pulse)
  );

  // Transmit
  logic       tx_en;
  logic [7:0] tx_byte;
  logic       sent_event;
  logic       late_event;

  tx_mac #(.DEPTH(TX_FIFO_WORDS)) mac_transmit (
    .sys_clk(sys_clk),
    .sys_rst(sys_rst),
    .time_now(time_now[63:3]),
    .tx_frame_valid(tx_frame_valid),
    .tx_frame_ready(tx_frame_ready),
    .tx_frame_due(tx_frame_due),
    .tx_frame_length(tx_frame_length),
    .tx_data_valid(tx_data_valid),
    .tx_data_ready(tx_data_ready),
    .tx_data(tx_data),
    .tx_data_last(tx_data_last),
    .tx_en(tx_en),
    .tx_byte(tx_byte),
    .sent_event(sent_event),
    .late_event(late_event)
  );

  rgmii_tx_io tx_io (
    .sys_clk(sys_clk),
    .sys_rst(sys_rst),
    .txc_clk(txc_clk),
    .tx_en(tx_en),
    .tx_byte(tx_byte),
    .rgmii_txc(rgmii_txc),
    .rgmii_tx_ctl(rgmii_tx_ctl),
    .rgmii_txd(rgmii_txd)
  );

  // Report events
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      port_events <= '0;
    end else begin
      port_events[EVENT_FRAMES]     <= rx_frame_valid && rx_frame_ready;
      port_events[EVENT_FCS_ERRORS] <= rx_frame_valid && rx_frame_ready && rx_frame_fcs_error;
      port_events[EVENT_RUNTS]      <= runt_pulse;
      port_events[EVENT_DROPS]      <= drop_pulse;
      port_events[EVENT_SENT]       <= sent_event;
      port_events[EVENT_LATE]       <= late_event;
    end
  end

endmodule
