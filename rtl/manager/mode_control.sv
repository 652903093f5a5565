// Recorder mode control

module mode_control
  import recorder_pkg::*;
#(
  parameter int HOLDOFF_PAGES   = 3072,
  parameter int FLUSH_DEADLINE  = 1675000,
  parameter int FLUSH_RETRY     = 285000,
  parameter int COUNT_BITS      = 25
) (
  input  logic        sys_clk,
  input  logic        sys_rst,

  // Mode register
  input  logic        mode_write,
  input  logic [1:0]  mode_write_value,
  output logic        mode_write_refused,
  output logic [1:0]  mode,
  output logic        busy,
  input  logic [63:0] replay_start_time_register,
  input  logic [31:0] offload_start,
  input  logic [31:0] offload_count,

  // Power fail and write protect
  input  logic        power_fail,
  output logic        power_fail_seen,
  output logic        closing_index_written,
  output logic        onfi_wp_n,

  // SDRAM status
  input  logic        sdram_ready,

  // Log datapath and ports
  output logic        record_enable,
  output logic        record_start,
  output logic        record_stop,
  input  logic        record_stopped,
  output logic        replay_start,
  output logic [31:0] replay_first_page,
  output logic [31:0] replay_last_page,
  output logic [63:0] replay_start_time,
  output logic        replay_go,
  output logic        replay_stop,
  input  logic        replay_done,
  output logic        replay_holding_off,

  // Page engine
  input  logic        engine_ready,
  input  logic        engine_active,
  input  logic        engine_prepared,
  input  logic        engine_idle,
  input  logic        release_checked,
  input  logic        index_done,
  input  logic        index_written,
  input  logic        flash_full,
  input  logic        flush_retry,
  input  logic [31:0] pages_closed,
  input  logic [31:0] pages_released,
  input  logic [31:0] pages_programmed,
  input  logic [31:0] program_limit,
  input  logic [31:0] reads_done,
  output logic        start_record,
  output logic        start_read,
  output logic        finish,
  output logic        writing_ended,
  output logic        flush,
  output logic        flush_halt,
  output logic        hold_reads,
  output logic        index_start,
  output logic [31:0] index_pages,
  output logic        reads_clear,

  // Stamp index
  output logic        stamp_clear,
  output logic        search_start,
  output logic [31:0] search_pages,
  input  logic        search_done,
  input  logic [31:0] search_page,

  // Recording
  output logic [31:0] recording,
  output logic [31:0] last_page
);

  typedef enum logic [3:0] {
    M_IDLE,
    M_PREPARE,
    M_RECORD,
    M_RECORD_STOP,
    M_FLUSH,
    M_FLUSH_HALT,
    M_SETTLE,
    M_INDEX,
    M_INDEX_DRAIN,
    M_SEARCH,
    M_READ_START,
    M_REPLAY,
    M_OFFLOAD,
    M_READ_STOP
  } state_t;

  state_t      state;
  logic [1:0]  target;
  logic        recording_valid;
  logic        stop_seen;
  logic        stop_requested;
  logic [6:0]  settle_count;
  logic [31:0] settle_released;
  localparam int DEADLINE_BITS = $clog2(FLUSH_DEADLINE + FLUSH_RETRY + 1);

  logic [DEADLINE_BITS-1:0] deadline;
  logic                     deadline_extended;

  // A failure or reset shortly before power fail can leave its retry ahead of the flush pairs of its LUN, so it moves
  // the deadline as well. Its retry ends within two retry times of the failure.
  localparam int RECENT_BITS = $clog2(2 * FLUSH_RETRY + 1);

  logic [RECENT_BITS-1:0] retry_recent;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      retry_recent <= '0;
    else if (flush_retry)
      retry_recent <= RECENT_BITS'(2 * FLUSH_RETRY);
    else if (retry_recent != '0)
      retry_recent <= retry_recent - 1'b1;
  end

  logic [DEADLINE_BITS-1:0] deadline_start;

  assign deadline_start = DEADLINE_BITS'(FLUSH_DEADLINE) + ((retry_recent != '0) ? DEADLINE_BITS'(FLUSH_RETRY) : '0);
  logic [COUNT_BITS:0] read_pages;
  logic [31:0] recorded;
  logic        offload_empty;
  logic        may_start;

  // The read range lies within the recording, which holds fewer than 2^COUNT_BITS pages
  logic [COUNT_BITS-1:0] read_first;
  logic [COUNT_BITS-1:0] read_last;

  assign replay_first_page = 32'(read_first);
  assign replay_last_page  = 32'(read_last);

  // LAST_PAGE, the offload range and the drain tests, registered. LAST_PAGE reads all ones while the recording holds
  // no page. A drain test one cycle old is safe: after stop_seen no page closes, and a page that closes once the
  // limit is reached lies after the run. A recording holds fewer than 2^COUNT_BITS pages, so the range end is summed
  // in COUNT_BITS + 1 bits and a count at or above 2^COUNT_BITS reaches the last page.
  logic [COUNT_BITS:0] offload_sum;
  logic                offload_count_high;
  logic                offload_range_empty;
  logic [COUNT_BITS-1:0] offload_last;
  logic        all_released;
  logic        limit_reached;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      offload_sum         <= '0;
      offload_count_high  <= 1'b0;
      last_page           <= '1;
      offload_range_empty <= 1'b1;
      offload_last        <= '0;
      all_released        <= 1'b0;
      limit_reached       <= 1'b0;
    end else begin
      offload_sum         <= (COUNT_BITS + 1)'(offload_start[COUNT_BITS-1:0])
                             + (COUNT_BITS + 1)'(offload_count[COUNT_BITS-1:0]);
      offload_count_high  <= (offload_count[31:COUNT_BITS] != '0);
      offload_range_empty <= offload_empty;
      offload_last        <= (offload_count_high || 32'(offload_sum) > recorded) ? COUNT_BITS'(last_page)
                                                                                 : COUNT_BITS'(offload_sum - 1'b1);
      all_released        <= (pages_released == pages_closed);
      last_page           <= recorded - 32'd1;
      limit_reached       <= (pages_closed >= program_limit);
    end
  end

  // Register the SDRAM level, which arrives from the far side of the device and changes only once after reset
  logic sdram_ready_registered;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      sdram_ready_registered <= 1'b0;
    else
      sdram_ready_registered <= sdram_ready;
  end

  // Hold idle busy until both SDRAMs are initialized and the bad-block table is clear
  assign may_start = (state == M_IDLE) && engine_ready && sdram_ready_registered && engine_idle && !power_fail;
  assign busy      = (state == M_PREPARE) || (state == M_RECORD_STOP) || (state == M_FLUSH) || (state == M_FLUSH_HALT)
                     || (state == M_SETTLE) || (state == M_INDEX)
                     || (state == M_INDEX_DRAIN) || (state == M_SEARCH) || (state == M_READ_START)
                     || (state == M_READ_STOP) || ((state == M_IDLE) && !(engine_ready && sdram_ready_registered));
  assign onfi_wp_n = (state == M_PREPARE) || (state == M_RECORD) || (state == M_RECORD_STOP) || (state == M_FLUSH)
                     || (state == M_FLUSH_HALT)
                     || (state == M_SETTLE)
                     || (state == M_INDEX) || (state == M_INDEX_DRAIN);
  assign writing_ended = stop_seen;
  assign search_pages  = recorded;
  assign offload_empty = !recording_valid || (recorded == '0) || (offload_count == '0)
                         || (offload_start >= recorded);


  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      state                 <= M_IDLE;
      target                <= MODE_IDLE;
      mode                  <= MODE_IDLE;
      mode_write_refused    <= 1'b0;
      power_fail_seen       <= 1'b0;
      closing_index_written <= 1'b0;
      record_enable         <= 1'b0;
      record_start          <= 1'b0;
      record_stop           <= 1'b0;
      replay_start          <= 1'b0;
      read_first            <= '0;
      read_last             <= '0;
      replay_start_time     <= '0;
      replay_go             <= 1'b0;
      replay_stop           <= 1'b0;
      replay_holding_off    <= 1'b0;
      start_record          <= 1'b0;
      start_read            <= 1'b0;
      finish                <= 1'b0;
      stop_seen             <= 1'b0;
      stop_requested        <= 1'b0;
      settle_count          <= '0;
      settle_released       <= '0;
      flush                 <= 1'b0;
      flush_halt            <= 1'b0;
      hold_reads            <= 1'b0;
      index_start           <= 1'b0;
      index_pages           <= '0;
      reads_clear           <= 1'b0;
      stamp_clear           <= 1'b0;
      search_start          <= 1'b0;
      recording             <= '0;
      recording_valid       <= 1'b0;
      recorded              <= '0;
      deadline              <= '0;
      deadline_extended     <= 1'b0;
      read_pages            <= '0;
    end else begin
      mode_write_refused <= 1'b0;
      record_start       <= 1'b0;
      record_stop        <= 1'b0;
      replay_start       <= 1'b0;
      replay_stop        <= 1'b0;
      start_record       <= 1'b0;
      start_read         <= 1'b0;
      finish             <= 1'b0;
      index_start        <= 1'b0;
      reads_clear        <= 1'b0;
      stamp_clear        <= 1'b0;
      search_start       <= 1'b0;

      if (power_fail)
        power_fail_seen <= 1'b1;

      // Refuse every request to leave idle that cannot start now
      if (mode_write && mode_write_value != MODE_IDLE && !may_start)
        mode_write_refused <= 1'b1;

      unique case (state)
        M_IDLE: begin
          mode           <= MODE_IDLE;
          hold_reads     <= 1'b0;
          flush_halt     <= 1'b0;
          stop_requested <= 1'b0;
          if (mode_write && may_start) begin
            unique case (mode_write_value)
              MODE_RECORD: begin
                recording       <= recording + 32'd1;
                recording_valid <= 1'b0;
                closing_index_written <= 1'b0;
                recorded        <= '0;
                start_record    <= 1'b1;
                stamp_clear     <= 1'b1;
                stop_seen       <= 1'b0;
                flush           <= 1'b0;
                state           <= M_PREPARE;
              end
              MODE_REPLAY: begin
                target <= MODE_REPLAY;
                if (recording_valid && recorded != '0) begin
                  replay_start_time <= replay_start_time_register;
                  if (replay_start_time_register == '0) begin
                    read_first        <= '0;
                    start_read        <= 1'b1;
                    state             <= M_READ_START;
                  end else begin
                    search_start <= 1'b1;
                    state        <= M_SEARCH;
                  end
                  read_last <= COUNT_BITS'(last_page);
                end
              end
              MODE_OFFLOAD: begin
                target <= MODE_OFFLOAD;
                mode   <= MODE_OFFLOAD;
                if (offload_range_empty) begin
                  reads_clear <= 1'b1;
                  state       <= M_OFFLOAD;
                end else begin
                  read_first        <= COUNT_BITS'(offload_start);
                  read_last         <= offload_last;
                  start_read        <= 1'b1;
                  mode              <= MODE_IDLE;
                  state             <= M_READ_START;
                end
              end
              default: ;
            endcase
          end
        end

        // Log frames only once every LUN holds its reserve and spare and the index pairs are erased, so that a
        // failed program is retried within the flush from the first page on. The writer has not started, so a stop
        // here needs no record_stop.
        M_PREPARE: begin
          if (power_fail) begin
            stop_seen         <= 1'b1;
            flush             <= 1'b1;
            deadline          <= deadline_start;
            deadline_extended <= (retry_recent != '0);
            state             <= M_FLUSH;
          end else if (mode_write && mode_write_value == MODE_IDLE) begin
            stop_seen <= 1'b1;
            state     <= M_RECORD_STOP;
          end else if (engine_prepared) begin
            record_enable <= 1'b1;
            record_start  <= 1'b1;
            mode          <= MODE_RECORD;
            state         <= M_RECORD;
          end
        end

        M_RECORD: begin
          mode <= MODE_RECORD;
          recorded <= pages_closed;
          if (power_fail) begin
            record_enable     <= 1'b0;
            record_stop       <= 1'b1;
            flush             <= 1'b1;
            deadline          <= deadline_start;
            deadline_extended <= (retry_recent != '0);
            state             <= M_FLUSH;
          end else if ((mode_write && mode_write_value == MODE_IDLE) || flash_full) begin
            record_enable <= 1'b0;
            record_stop   <= 1'b1;
            state         <= M_RECORD_STOP;
          end
        end

        // Drain every closed page, then write the closing index
        M_RECORD_STOP: begin
          if (record_stopped && !record_stop)
            stop_seen <= 1'b1;
          if (power_fail) begin
            flush             <= 1'b1;
            deadline          <= deadline_start;
            deadline_extended <= (retry_recent != '0);
            state             <= M_FLUSH;
          end else if (stop_seen && all_released && engine_idle) begin
            settle_count <= '0;
            state        <= M_SETTLE;
          end
        end

        // Flush after power fail until every page before the flush end is settled, or the deadline
        M_FLUSH: begin
          if (record_stopped && !record_stop)
            stop_seen <= 1'b1;
          // A failed program or a channel reset in the flush costs its LUN one pair time before the later pairs
          // of that LUN, so the first deadline moves one retry later, once
          if (flush_retry && !deadline_extended && deadline != '0) begin
            deadline          <= deadline + DEADLINE_BITS'(FLUSH_RETRY);
            deadline_extended <= 1'b1;
          end else if (deadline != '0) begin
            deadline <= deadline - 1'b1;
          end
          if ((stop_seen || limit_reached) && all_released && engine_idle) begin
            settle_count <= '0;
            state        <= M_SETTLE;
          end else if (deadline == '0) begin
            flush_halt <= 1'b1;
            state      <= M_FLUSH_HALT;
          end
        end

        // After the deadline no page is dispatched for the first time; retries of earlier ones still end
        M_FLUSH_HALT: begin
          if (record_stopped && !record_stop)
            stop_seen <= 1'b1;
          if (engine_idle) begin
            settle_count <= '0;
            state        <= M_SETTLE;
          end
        end

        // Wait until two release checks of the engine in a row have found nothing to release, because the
        // engine releases one page per round and acknowledged pages can still wait when no command is in flight,
        // then write the closing index
        M_SETTLE: begin
          settle_released <= pages_released;
          if (pages_released != settle_released)
            settle_count <= '0;
          else if (release_checked && settle_count != 7'd2)
            settle_count <= settle_count + 7'd1;
          if (settle_count == 7'd2) begin
            index_pages <= pages_programmed;
            recorded    <= pages_programmed;
            index_start <= (pages_programmed != '0);
            state       <= (pages_programmed != '0) ? M_INDEX : M_INDEX_DRAIN;
          end
        end

        M_INDEX: begin
          if (index_done && !index_start) begin
            closing_index_written <= index_written;
            state                 <= M_INDEX_DRAIN;
          end
        end

        M_INDEX_DRAIN: begin
          if (engine_idle) begin
            finish          <= 1'b1;
            recording_valid <= 1'b1;
            mode            <= MODE_IDLE;
            state           <= M_IDLE;
          end
        end

        // A write of idle during the start lets the search end, then returns to idle
        M_SEARCH: begin
          if (mode_write && mode_write_value == MODE_IDLE)
            stop_requested <= 1'b1;
          if (search_done) begin
            if (search_page >= recorded || stop_requested || (mode_write && mode_write_value == MODE_IDLE)) begin
              state <= M_IDLE;
            end else begin
              read_first        <= COUNT_BITS'(search_page);
              start_read        <= 1'b1;
              state             <= M_READ_START;
            end
          end
        end

        // Wait for the engine to take the read range
        M_READ_START: begin
          if (mode_write && mode_write_value == MODE_IDLE)
            stop_requested <= 1'b1;
          if (engine_active && !start_read && (stop_requested || (mode_write && mode_write_value == MODE_IDLE))) begin
            hold_reads <= 1'b1;
            state      <= M_READ_STOP;
          end else if (engine_active && !start_read) begin
            read_pages <= (COUNT_BITS + 1)'(read_last - read_first) + 1'b1;
            mode       <= target;
            if (target == MODE_REPLAY) begin
              replay_start       <= 1'b1;
              replay_holding_off <= 1'b1;
              state              <= M_REPLAY;
            end else begin
              state <= M_OFFLOAD;
            end
          end
        end

        // End every replay with replay_stop, which drains the log datapath back to idle
        M_REPLAY: begin
          if (replay_holding_off && (reads_done >= 32'(HOLDOFF_PAGES) || reads_done >= 32'(read_pages))) begin
            replay_holding_off <= 1'b0;
            replay_go          <= 1'b1;
          end
          if (mode_write && mode_write_value == MODE_IDLE) begin
            replay_stop        <= 1'b1;
            replay_go          <= 1'b0;
            replay_holding_off <= 1'b0;
            hold_reads         <= 1'b1;
            state              <= M_READ_STOP;
          end else if (replay_done && !replay_start) begin
            replay_stop        <= 1'b1;
            replay_go          <= 1'b0;
            replay_holding_off <= 1'b0;
            hold_reads         <= 1'b1;
            state              <= M_READ_STOP;
          end
        end

        M_OFFLOAD: begin
          if (mode_write && mode_write_value == MODE_IDLE) begin
            hold_reads <= 1'b1;
            state      <= M_READ_STOP;
          end
        end

        // Let the reads in flight end, then discard the ring
        M_READ_STOP: begin
          if (engine_idle) begin
            finish <= 1'b1;
            mode   <= MODE_IDLE;
            state  <= M_IDLE;
          end
        end

        default: state <= M_IDLE;
      endcase
    end
  end

endmodule
