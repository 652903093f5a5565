// Log datapath

module log_datapath
  import recorder_pkg::*;
#(
  parameter int STAGE_WORDS        = 1024,
  parameter int BURST_BUFFER_WORDS = 512,
  parameter int READ_BUFFER_WORDS  = 1024,
  // Override the package's ring size in reduced builds; it must be a power of two up to 4,096
  /* verilator lint_off VARHIDDEN */
  parameter int RING_PAGES         = recorder_pkg::RING_PAGES
  /* verilator lint_on VARHIDDEN */
) (
  input  logic         sys_clk,
  input  logic         sys_rst,

  // Capture ports, receive side
  input  logic         rx_frame_valid [PORTS],
  output logic         rx_frame_ready [PORTS],
  input  logic [63:0]  rx_frame_stamp [PORTS],
  input  logic [13:0]  rx_frame_length [PORTS],
  input  logic         rx_frame_fcs_error [PORTS],
  input  logic         rx_frame_truncated [PORTS],
  input  logic [15:0]  rx_frame_dropped [PORTS],
  input  logic         rx_data_valid [PORTS],
  output logic         rx_data_ready [PORTS],
  input  logic [31:0]  rx_data [PORTS],
  input  logic         rx_data_last [PORTS],
  input  logic         rx_stopped [PORTS],

  // Capture ports, transmit side
  output logic         tx_frame_valid [PORTS],
  input  logic         tx_frame_ready [PORTS],
  output logic [63:0]  tx_frame_due [PORTS],
  output logic [13:0]  tx_frame_length [PORTS],
  output logic         tx_data_valid [PORTS],
  input  logic         tx_data_ready [PORTS],
  output logic [31:0]  tx_data [PORTS],
  output logic         tx_data_last [PORTS],

  // SDRAM ring port of the log writer
  output logic         writer_ring_request_valid,
  input  logic         writer_ring_request_ready,
  output logic         writer_ring_request_write,
  output logic [17:0]  writer_ring_request_burst,
  output logic         writer_ring_write_valid,
  input  logic         writer_ring_write_ready,
  output logic [31:0]  writer_ring_write_data,
  input  logic         writer_ring_write_done,
  input  logic         writer_ring_read_valid,
  output logic         writer_ring_read_ready,
  input  logic [31:0]  writer_ring_read_data,
  input  logic         writer_ring_read_last,

  // SDRAM ring port of the log reader
  output logic         reader_ring_request_valid,
  input  logic         reader_ring_request_ready,
  output logic         reader_ring_request_write,
  output logic [17:0]  reader_ring_request_burst,
  output logic         reader_ring_write_valid,
  input  logic         reader_ring_write_ready,
  output logic [31:0]  reader_ring_write_data,
  input  logic         reader_ring_write_done,
  input  logic         reader_ring_read_valid,
  output logic         reader_ring_read_ready,
  input  logic [31:0]  reader_ring_read_data,
  input  logic         reader_ring_read_last,

  // Record control
  input  logic         record_start,
  input  logic [31:0]  recording,
  input  logic         record_stop,
  output logic         record_stopped,

  // Page close to the flash manager
  output logic         page_close_valid,
  input  logic         page_close_ready,
  output page_header_t page_close_header,
  output logic [11:0]  page_close_slot,
  input  logic [31:0]  ring_tail_page,

  // Replay control
  input  logic         replay_start,
  input  logic [31:0]  replay_first_page,
  input  logic [31:0]  replay_last_page,
  input  logic [63:0]  replay_start_time,
  input  logic [63:0]  replay_lead,
  input  logic         replay_go,
  input  logic [63:0]  time_now,
  output logic         replay_done,
  input  logic         replay_stop,

  // Reader pages from the flash manager
  output logic [31:0]  reader_page,
  input  logic         reader_page_present,
  input  logic [15:0]  reader_page_uncorrectable,
  output logic         reader_page_consumed,

  // Counters
  output logic [31:0]  walker_drop_count,
  output logic [31:0]  records_logged,
  output logic [31:0]  pages_closed
);

  // Mover connections
  logic        record_enable;
  logic        record_idle [PORTS];
  logic        replay_idle [PORTS];
  logic        record_complete [PORTS];
  logic [8:0]  record_words [PORTS];
  logic        queue_room;
  logic        stage_read [PORTS];
  logic [31:0] stage_data [PORTS];
  logic        replay_write [PORTS];
  logic [31:0] replay_data;
  logic        replay_commit [PORTS];
  logic        replay_abort [PORTS];
  logic        replay_room [PORTS];
  logic        offset_valid;
  logic [63:0] offset;

  // Mode control
  typedef enum logic [1:0] {
    REPLAY_IDLE,
    REPLAY_RUN,
    REPLAY_DRAIN
  } replay_state_t;

  replay_state_t replay_state;
  logic          record_active;
  logic          record_start_pending;
  logic          replay_start_pending;
  logic          record_go;
  logic          replay_go_start;
  logic          record_begin;
  logic          replay_begin;
  logic          replay_side_idle;
  logic          movers_replay_idle;
  logic          reader_done;
  logic          reader_idle;
  logic          walker_done;
  logic [1:0]    walker_done_delay;
  logic          walker_idle;
  logic          replay_enable;
  logic          replay_stopping;
  logic          replay_abandon;
  logic          replay_stop_held;
  logic          replay_finished;
  logic          record_stop_held;

  always_comb begin
    movers_replay_idle = 1'b1;
    for (int n = 0; n < PORTS; n++)
      if (!replay_idle[n])
        movers_replay_idle = 1'b0;
  end

  assign replay_side_idle = (replay_state == REPLAY_IDLE);
  assign record_go        = record_start_pending && !record_active && replay_side_idle && !record_begin &&
                            !replay_begin;
  assign replay_go_start  = replay_start_pending && !record_start_pending && !record_active && replay_side_idle &&
                            !record_begin && !replay_begin;
  assign replay_enable    = (replay_state != REPLAY_IDLE);
  assign replay_stopping  = (replay_state == REPLAY_DRAIN);
  logic          record_stop_seen;

  // Hold a start until both sides are idle
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      replay_state         <= REPLAY_IDLE;
      record_begin         <= 1'b0;
      replay_begin         <= 1'b0;
      replay_stop_held     <= 1'b0;
      record_stop_held     <= 1'b0;
      replay_abandon       <= 1'b0;
      record_stop_seen     <= 1'b0;
      record_start_pending <= 1'b0;
      replay_start_pending <= 1'b0;
      replay_finished      <= 1'b0;
      walker_done_delay    <= '0;
    end else begin
      // Register the start pulses, which fan out widely
      record_begin <= record_go;
      replay_begin <= replay_go_start;

      // Register the stop pulses, which fan out widely
      // A start held after replay_done ends that replay like a stop, and is acted on once the drain is over.
      replay_abandon   <= (replay_stop || replay_stop_held ||
                           (replay_finished && (record_start_pending || replay_start_pending))) &&
                          (replay_state == REPLAY_RUN) && !replay_abandon;
      record_stop_seen <= record_stop || record_stop_held;

      // Keep a stop that arrives while a recording or a replay is being started
      if (record_stop && (record_start_pending || record_begin))
        record_stop_held <= 1'b1;
      else if (record_active)
        record_stop_held <= 1'b0;

      if (replay_stop && (replay_go_start || replay_begin))
        replay_stop_held <= 1'b1;
      else if (replay_state != REPLAY_IDLE)
        replay_stop_held <= 1'b0;

      if (record_start)
        record_start_pending <= 1'b1;
      else if (record_go)
        record_start_pending <= 1'b0;

      if (replay_start)
        replay_start_pending <= 1'b1;
      else if (replay_go_start || replay_stop)
        replay_start_pending <= 1'b0;

      // Delay the walker's done to meet the movers' registered idle after its last write
      walker_done_delay <= {walker_done_delay[0], walker_done};
      replay_finished <= (replay_state == REPLAY_RUN) && !replay_begin && !replay_abandon && !replay_stop &&
                         reader_done && walker_done && walker_done_delay[1] && movers_replay_idle;

      unique case (replay_state)
        REPLAY_IDLE: begin
          if (replay_begin)
            replay_state <= REPLAY_RUN;
        end
        REPLAY_RUN: begin
          if (replay_abandon)
            replay_state <= REPLAY_DRAIN;
        end
        default: begin
          if (reader_idle && walker_idle && movers_replay_idle)
            replay_state <= REPLAY_IDLE;
        end
      endcase
    end
  end

  // Show the offset to the movers one half at a time, the low half while offset_phase is low. offset_half lags
  // offset by one cycle, and a mover adds the low half at least two cycles after offset_valid rises.
  logic        offset_phase;
  logic [31:0] offset_half;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      offset_phase <= 1'b0;
      offset_half  <= '0;
    end else begin
      offset_phase <= !offset_phase;
      offset_half  <= offset_phase ? offset[31:0] : offset[63:32];
    end
  end

  // Port movers
  for (genvar n = 0; n < PORTS; n++) begin : mover
    port_mover #(.PORT(n), .STAGE_WORDS(STAGE_WORDS)) port_mover (
      .clk(sys_clk),
      .rst(sys_rst),
      .record_enable(record_enable),
      .record_idle(record_idle[n]),
      .replay_enable(replay_enable),
      .replay_stopping(replay_stopping),
      .replay_idle(replay_idle[n]),
      .offset_valid(offset_valid),
      .offset_phase(offset_phase),
      .offset_half(offset_half),
      .rx_frame_valid(rx_frame_valid[n]),
      .rx_frame_ready(rx_frame_ready[n]),
      .rx_frame_stamp(rx_frame_stamp[n]),
      .rx_frame_length(rx_frame_length[n]),
      .rx_frame_fcs_error(rx_frame_fcs_error[n]),
      .rx_frame_truncated(rx_frame_truncated[n]),
      .rx_frame_dropped(rx_frame_dropped[n]),
      .rx_data_valid(rx_data_valid[n]),
      .rx_data_ready(rx_data_ready[n]),
      .rx_data(rx_data[n]),
      .rx_data_last(rx_data_last[n]),
      .record_complete(record_complete[n]),
      .record_words(record_words[n]),
      .queue_room(queue_room),
      .stage_read(stage_read[n]),
      .stage_data(stage_data[n]),
      .replay_write(replay_write[n]),
      .replay_data(replay_data),
      .replay_commit(replay_commit[n]),
      .replay_abort(replay_abort[n]),
      .replay_room(replay_room[n]),
      .tx_frame_valid(tx_frame_valid[n]),
      .tx_frame_ready(tx_frame_ready[n]),
      .tx_frame_due(tx_frame_due[n]),
      .tx_frame_length(tx_frame_length[n]),
      .tx_data_valid(tx_data_valid[n]),
      .tx_data_ready(tx_data_ready[n]),
      .tx_data(tx_data[n]),
      .tx_data_last(tx_data_last[n])
    );
  end

  // Hold the drain of a stop until every port has presented the frames it took
  logic frame_waiting [PORTS];
  logic writer_stopped;

  always_comb begin
    for (int n = 0; n < PORTS; n++)
      frame_waiting[n] = rx_frame_valid[n] || !rx_stopped[n];
  end

  // Lower the end flags as soon as the next start is held, so that no run takes the flag of the run before
  assign record_stopped = writer_stopped && !record_start_pending && !record_begin;
  assign replay_done    = replay_finished && !replay_start_pending;

  // Log writer
  log_writer #(.BURST_BUFFER_WORDS(BURST_BUFFER_WORDS), .RING_PAGES(RING_PAGES)) log_writer (
    .clk(sys_clk),
    .rst(sys_rst),
    .record_start(record_begin),
    .recording(recording),
    .record_stop(record_stop_seen),
    .record_active(record_active),
    .record_stopped(writer_stopped),
    .record_enable(record_enable),
    .mover_idle(record_idle),
    .frame_waiting(frame_waiting),
    .record_complete(record_complete),
    .record_words(record_words),
    .queue_room(queue_room),
    .stage_read(stage_read),
    .stage_data(stage_data),
    .ring_request_valid(writer_ring_request_valid),
    .ring_request_ready(writer_ring_request_ready),
    .ring_request_write(writer_ring_request_write),
    .ring_request_burst(writer_ring_request_burst),
    .ring_write_valid(writer_ring_write_valid),
    .ring_write_ready(writer_ring_write_ready),
    .ring_write_data(writer_ring_write_data),
    .ring_write_done(writer_ring_write_done),
    .ring_read_valid(writer_ring_read_valid),
    .ring_read_ready(writer_ring_read_ready),
    .ring_read_data(writer_ring_read_data),
    .ring_read_last(writer_ring_read_last),
    .page_close_valid(page_close_valid),
    .page_close_ready(page_close_ready),
    .page_close_header(page_close_header),
    .page_close_slot(page_close_slot),
    .ring_tail_page(ring_tail_page),
    .records_logged(records_logged),
    .pages_closed(pages_closed)
  );

  // Compare the replay range once for the reader and the walker
  logic replay_range_empty;

  assign replay_range_empty = replay_last_page < replay_first_page;

  // Log reader
  logic        read_valid;
  logic        read_ready;
  logic [31:0] read_data;
  logic        info_valid;
  logic        info_ready;
  logic [15:0] info_uncorrectable;

  logic [17:0] reader_burst;

  // Fold the reader's slot into the ring, because the reader names the slot by the low 12 bits of its page
  assign reader_ring_request_burst = {reader_burst[17:6] & 12'(RING_PAGES - 1), reader_burst[5:0]};

  log_reader #(.BUFFER_WORDS(READ_BUFFER_WORDS)) log_reader (
    .clk(sys_clk),
    .rst(sys_rst),
    .start(replay_begin),
    .stop(replay_abandon),
    .first_page(replay_first_page),
    .last_page(replay_last_page),
    .range_empty(replay_range_empty),
    .done(reader_done),
    .idle(reader_idle),
    .reader_page(reader_page),
    .reader_page_present(reader_page_present),
    .reader_page_uncorrectable(reader_page_uncorrectable),
    .reader_page_consumed(reader_page_consumed),
    .ring_request_valid(reader_ring_request_valid),
    .ring_request_ready(reader_ring_request_ready),
    .ring_request_write(reader_ring_request_write),
    .ring_request_burst(reader_burst),
    .ring_write_valid(reader_ring_write_valid),
    .ring_write_ready(reader_ring_write_ready),
    .ring_write_data(reader_ring_write_data),
    .ring_write_done(reader_ring_write_done),
    .ring_read_valid(reader_ring_read_valid),
    .ring_read_ready(reader_ring_read_ready),
    .ring_read_data(reader_ring_read_data),
    .ring_read_last(reader_ring_read_last),
    .data_valid(read_valid),
    .data_ready(read_ready),
    .data(read_data),
    .info_valid(info_valid),
    .info_ready(info_ready),
    .info_uncorrectable(info_uncorrectable)
  );

  // Record walker
  record_walker record_walker (
    .clk(sys_clk),
    .rst(sys_rst),
    .start(replay_begin),
    .stop(replay_abandon),
    .first_page(replay_first_page),
    .last_page(replay_last_page),
    .range_empty(replay_range_empty),
    .start_time(replay_start_time),
    .done(walker_done),
    .idle(walker_idle),
    .replay_lead(replay_lead),
    .replay_go(replay_go),
    .time_now(time_now),
    .offset_valid(offset_valid),
    .offset(offset),
    .data_valid(read_valid),
    .data_ready(read_ready),
    .data(read_data),
    .info_valid(info_valid),
    .info_ready(info_ready),
    .info_uncorrectable(info_uncorrectable),
    .replay_write(replay_write),
    .replay_data(replay_data),
    .replay_commit(replay_commit),
    .replay_abort(replay_abort),
    .replay_room(replay_room),
    .walker_drop_count(walker_drop_count)
  );

endmodule
