// ONFI channel controller

module onfi_controller
  import recorder_pkg::*;
  import flash_pkg::*;
#(
  parameter int         PAGE_SECTORS        = SECTORS_PER_PAGE,
  parameter int         POLL_INTERVAL       = 100,
  parameter int         PROGRAM_START_BYTES = CODEWORD_BYTES,
  parameter logic [7:0] PLANE1_PROGRAM      = ONFI_PROGRAM
) (
  input  logic        onfi_clk,
  input  logic        onfi_strobe_clk,
  input  logic        onfi_capture_clk,
  input  logic        rst,

  // Descriptors from the channel mover
  input  logic              descriptor_valid,
  output logic              descriptor_ready,
  input  descriptor_token_t descriptor,
  output logic [2:0]        descriptor_index,
  input  descriptor_t       descriptor_entry,

  // Reports to the channel mover, written without ready because a poll starts only with room for two
  output logic        report_valid,
  output report_t     report,
  input  logic [3:0]  report_free,

  // Program page buffer, read side
  input  logic        program_valid,
  output logic        program_ready,
  input  logic [7:0]  program_data,
  input  logic [11:0] program_count,

  // Read page buffer, write side, written without ready because every byte has its room reserved
  output logic        read_valid,
  output logic [8:0]  read_data,
  input  logic [11:0] read_free,

  // Pins
  inout  tri   [7:0]  onfi_dq,
  output logic        onfi_cle,
  output logic        onfi_ale,
  output logic        onfi_we_n,
  output logic        onfi_re_n,
  output logic        onfi_ce_n,
  input  logic        onfi_rb_n
);

  localparam int PAGE_FLASH_BYTES = PAGE_SECTORS * CODEWORD_BYTES;
  localparam int START_BYTES      = (PROGRAM_START_BYTES < PAGE_FLASH_BYTES) ? PROGRAM_START_BYTES
                                                                             : PAGE_FLASH_BYTES;
  localparam int TIMER_BITS       = $clog2(POLL_INTERVAL + 1);

  // Bus engine and pins
  logic       slow;
  logic       op_valid;
  logic       op_ready;
  logic       bus_waiting;
  bus_op_t    op_kind;
  logic [7:0] op_byte;
  logic [5:0] op_cycles;
  logic       bus_read_valid;
  logic [7:0] bus_read_data;
  logic       we_start;
  logic       re_start;
  logic       strobe_end;
  logic [7:0] dq_out;
  logic       dq_enable;
  logic       cle;
  logic       ale;
  logic       ce_n;
  logic [7:0] dq_in;
  logic       target_ready;

  onfi_bus bus (
    .clk(onfi_clk), .rst, .slow,
    .op_valid, .op_ready, .waiting(bus_waiting), .op_kind, .op_byte, .op_cycles,
    .read_valid(bus_read_valid), .read_data(bus_read_data),
    .we_start, .re_start, .strobe_end, .dq_out, .dq_enable, .cle, .ale, .ce_n, .dq_in
  );

  onfi_io io (
    .onfi_clk, .onfi_strobe_clk, .onfi_capture_clk, .rst,
    .we_start, .re_start, .strobe_end, .dq_out, .dq_enable, .cle, .ale, .ce_n,
    .dq_in, .ready(target_ready),
    .onfi_dq, .onfi_cle, .onfi_ale, .onfi_we_n, .onfi_re_n, .onfi_ce_n, .onfi_rb_n
  );

  // Sequence steps
  typedef enum logic [3:0] {
    STEP_COMMAND,
    STEP_ADDRESS,
    STEP_ROW,
    STEP_DATA,
    STEP_WAIT,
    STEP_READY,
    STEP_WRITE_STREAM,
    STEP_READ_STREAM,
    STEP_STATUS,
    STEP_END
  } step_kind_t;

  typedef struct packed {
    step_kind_t kind;
    logic [7:0] value;
  } step_t;

  typedef enum logic [2:0] {
    SEQ_INIT,
    SEQ_PROGRAM,
    SEQ_ERASE,
    SEQ_READ,
    SEQ_STATUS,
    SEQ_OUTPUT,
    SEQ_RESET_LUN
  } sequence_t;

  function automatic step_t sequence_step(input sequence_t selected, input logic [3:0] index, input logic pair,
                                          input logic plane);
    step_t result;
    result = '{STEP_END, 8'h00};
    unique case (selected)
      SEQ_INIT:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_RESET};
          4'd1:  result = '{STEP_WAIT, 8'(WAIT_WB_MODE0)};
          4'd2:  result = '{STEP_READY, 8'h00};
          4'd3:  result = '{STEP_COMMAND, ONFI_SET_FEATURES};
          4'd4:  result = '{STEP_ADDRESS, FEATURE_TIMING_MODE};
          4'd5:  result = '{STEP_WAIT, 8'(WAIT_ADL)};
          4'd6:  result = '{STEP_DATA, TIMING_MODE_5};
          4'd7:  result = '{STEP_DATA, 8'h00};
          4'd8:  result = '{STEP_DATA, 8'h00};
          4'd9:  result = '{STEP_DATA, 8'h00};
          4'd10: result = '{STEP_WAIT, 8'(WAIT_WB_MODE0)};
          4'd11: result = '{STEP_READY, 8'h00};
          default: ;
        endcase
      SEQ_PROGRAM:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, plane ? PLANE1_PROGRAM : ONFI_PROGRAM};
          4'd1:  result = '{STEP_ADDRESS, 8'h00};
          4'd2:  result = '{STEP_ADDRESS, 8'h00};
          4'd3:  result = '{STEP_ROW, 8'd0};
          4'd4:  result = '{STEP_ROW, 8'd1};
          4'd5:  result = '{STEP_ROW, 8'd2};
          4'd6:  result = '{STEP_WAIT, 8'(WAIT_ADL)};
          4'd7:  result = '{STEP_WRITE_STREAM, 8'h00};
          4'd8:  result = '{STEP_COMMAND, (pair && !plane) ? ONFI_PROGRAM_PLANE : ONFI_PROGRAM_CONFIRM};
          default: ;
        endcase
      SEQ_ERASE:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_ERASE};
          4'd1:  result = '{STEP_ROW, 8'd0};
          4'd2:  result = '{STEP_ROW, 8'd1};
          4'd3:  result = '{STEP_ROW, 8'd2};
          4'd4:  result = '{STEP_COMMAND, ONFI_ERASE};
          4'd5:  result = '{STEP_ROW, 8'd4};
          4'd6:  result = '{STEP_ROW, 8'd5};
          4'd7:  result = '{STEP_ROW, 8'd6};
          4'd8:  result = '{STEP_COMMAND, ONFI_ERASE_CONFIRM};
          default: ;
        endcase
      SEQ_READ:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_READ};
          4'd1:  result = '{STEP_ADDRESS, 8'h00};
          4'd2:  result = '{STEP_ADDRESS, 8'h00};
          4'd3:  result = '{STEP_ROW, 8'd0};
          4'd4:  result = '{STEP_ROW, 8'd1};
          4'd5:  result = '{STEP_ROW, 8'd2};
          4'd6:  result = '{STEP_COMMAND, ONFI_READ_CONFIRM};
          default: ;
        endcase
      SEQ_STATUS:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_STATUS_ENHANCED};
          4'd1:  result = '{STEP_ROW, 8'd0};
          4'd2:  result = '{STEP_ROW, 8'd1};
          4'd3:  result = '{STEP_ROW, 8'd2};
          4'd4:  result = '{STEP_STATUS, 8'h00};
          default: ;
        endcase
      SEQ_OUTPUT:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_COLUMN};
          4'd1:  result = '{STEP_ADDRESS, 8'h00};
          4'd2:  result = '{STEP_ADDRESS, 8'h00};
          4'd3:  result = '{STEP_ROW, 8'd0};
          4'd4:  result = '{STEP_ROW, 8'd1};
          4'd5:  result = '{STEP_ROW, 8'd2};
          4'd6:  result = '{STEP_COMMAND, ONFI_COLUMN_CONFIRM};
          4'd7:  result = '{STEP_WAIT, 8'(WAIT_CCS)};
          4'd8:  result = '{STEP_READ_STREAM, 8'h00};
          default: ;
        endcase
      SEQ_RESET_LUN:
        unique case (index)
          4'd0:  result = '{STEP_COMMAND, ONFI_RESET_LUN};
          4'd1:  result = '{STEP_ROW, 8'd0};
          4'd2:  result = '{STEP_ROW, 8'd1};
          4'd3:  result = '{STEP_ROW, 8'd2};
          default: ;
        endcase
      default: ;
    endcase
    return result;
  endfunction

  // Row address bytes, {LUN, block, page} with the plane in block bit 0
  function automatic logic [7:0] row_byte(input flash_row_t row, input logic [1:0] index, input logic plane1);
    logic [20:0] address;
    address = {row.lun, row.block | {10'd0, plane1}, row.page};
    unique case (index)
      2'd0:    return address[7:0];
      2'd1:    return address[15:8];
      default: return {3'd0, address[20:16]};
    endcase
  endfunction

  // Controller states
  typedef enum logic [2:0] {
    C_START,
    C_IDLE,
    C_RUN,
    C_INFO,
    C_REPORT
  } state_t;

  state_t      state;

  // Sequence runner
  sequence_t   active_sequence;
  logic [3:0]  step_index;
  logic        sequence_pair;
  logic        sequence_plane;
  logic [14:0] stream_count;
  logic        stream_last;
  logic        stream_open;
  logic        status_issued;
  logic [7:0]  status;
  logic        running;
  logic        step_done;
  logic [2:0]  reads_in_flight;
  logic        read_credit;
  logic [1:0]  job_lun;
  descriptor_t job_descriptor;

  // Decode the steps into registers
  // The next step is decoded ahead of time, so that it is ready in the cycle after the current one completes.
  // A newly loaded sequence takes three cycles to reach the step register, and the runner waits for it. Its first
  // step never needs the row, which reaches job_descriptor two cycles after job_lun changes.
  typedef struct packed {
    step_kind_t kind;
    bus_op_t    bus;
    logic       fixed;
    logic [7:0] value;
  } decoded_t;

  function automatic decoded_t decode_step(input sequence_t selected, input logic [3:0] index, input logic pair,
                                           input logic plane, input flash_row_t row);
    decoded_t result;
    step_t    raw;
    raw          = sequence_step(selected, index, pair, plane);
    result.kind  = raw.kind;
    result.fixed = raw.kind inside {STEP_COMMAND, STEP_ADDRESS, STEP_ROW, STEP_DATA, STEP_WAIT};
    result.value = (raw.kind == STEP_ROW) ? row_byte(row, raw.value[1:0], raw.value[2] || plane) : raw.value;
    unique case (raw.kind)
      STEP_COMMAND:                  result.bus = BUS_COMMAND;
      STEP_ADDRESS, STEP_ROW:        result.bus = BUS_ADDRESS;
      STEP_DATA, STEP_WRITE_STREAM:  result.bus = BUS_WRITE;
      STEP_READ_STREAM, STEP_STATUS: result.bus = BUS_READ;
      default:                       result.bus = BUS_WAIT;
    endcase
    return result;
  endfunction

  decoded_t   step;
  decoded_t   step_ahead;
  logic [1:0] step_load;
  logic       sequence_change;

  assign sequence_change = state != C_RUN || (running && step.kind == STEP_END);

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      step_index <= '0;
      step_load  <= 2'd3;
      step       <= '{STEP_END, BUS_WAIT, 1'b0, 8'h00};
      step_ahead <= '{STEP_END, BUS_WAIT, 1'b0, 8'h00};
    end else begin
      if (sequence_change) begin
        step_index <= '0;
        step_load  <= 2'd3;
      end else begin
        if (step_load != 2'd0)
          step_load <= step_load - 2'd1;
        if (step_done)
          step_index <= step_index + 4'd1;
      end

      step_ahead <= decode_step(active_sequence, step_index + ((step_load >= 2'd2) ? 4'd0 : 4'd1), sequence_pair,
                                sequence_plane, job_descriptor.row);
      if (step_load == 2'd1 || step_done)
        step <= step_ahead;
    end
  end

  // Hold every step for at least two cycles
  // step_ahead follows step_index a cycle late, so a step that ended in its first cycle would load a stale
  // step_ahead and shift the rest of the sequence by one. A bus step cannot end before the second bus edge, and a
  // READY step is held here.
  logic step_settled;

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst)
      step_settled <= 1'b0;
    else
      step_settled <= running && !step_done;
  end

  // Buffer levels
  // The FIFO levels are registered before use, so a level can be two cycles old. Only the read page buffer fills
  // while its level is used, by at most two bytes in that time, which the margin of three covers. The room checks
  // need the low four bits only below 16, because at most seven reads are in flight.
  logic        program_start_ok;
  logic        info_room;
  logic        report_room;
  logic [11:0] read_free_level;
  logic [11:0] program_level;

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      read_free_level  <= '0;
      program_level    <= '0;
      read_credit      <= 1'b0;
      program_start_ok <= 1'b0;
      info_room        <= 1'b0;
      report_room      <= 1'b0;
    end else begin
      read_free_level  <= read_free;
      program_level    <= program_count;
      read_credit      <= read_free_level[11:4] != '0 || read_free_level[3:0] > 4'(reads_in_flight) + 4'd3;
      program_start_ok <= program_level >= 12'(START_BYTES);
      info_room        <= read_free_level[11:4] != '0 || read_free_level[3:0] >= 4'(INFO_BYTES + 3);
      report_room      <= report_free >= 4'd2;
    end
  end

  // Present the step to the bus engine
  logic write_stream;
  logic read_stream;
  logic status_step;

  assign write_stream = step.kind == STEP_WRITE_STREAM;
  assign read_stream  = step.kind == STEP_READ_STREAM;
  assign status_step  = step.kind == STEP_STATUS;
  assign op_valid     = running && (step.fixed || (write_stream && program_valid)
                                    || (read_stream && stream_open && read_credit) || (status_step && !status_issued));
  assign op_kind      = step.bus;
  assign op_byte      = write_stream ? program_data : step.value;
  assign op_cycles    = step.value[5:0];

  assign program_ready = running && write_stream && op_ready;

  // Step completion
  always_comb begin
    step_done = 1'b0;
    if (running)
      unique case (step.kind)
        STEP_COMMAND, STEP_ADDRESS, STEP_ROW, STEP_DATA, STEP_WAIT:
          step_done = op_ready;
        // Look at R/B# only once the wait before it has run out on the bus, and never in the step's first cycle
        STEP_READY:
          step_done = target_ready && !bus_waiting && step_settled;
        STEP_WRITE_STREAM:
          step_done = op_ready && stream_last;
        STEP_READ_STREAM:
          step_done = bus_read_valid && !stream_open && reads_in_flight == 3'd1;
        STEP_STATUS:
          step_done = bus_read_valid;
        default: ;
      endcase
  end

  // Captured bytes of a page go to the read page buffer, and status bytes are kept
  logic       info_write;
  logic [8:0] info_data;

  assign read_valid = info_write || (running && read_stream && bus_read_valid);
  assign read_data  = info_write ? info_data : {1'b0, bus_read_data};

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      stream_count    <= '0;
      reads_in_flight <= '0;
      stream_last     <= 1'b0;
      stream_open     <= 1'b1;
      status_issued   <= 1'b0;
      status          <= '0;
    end else begin
      if (step_done) begin
        stream_count  <= '0;
        stream_last   <= (PAGE_FLASH_BYTES == 1);
        stream_open   <= 1'b1;
        status_issued <= 1'b0;
      end else begin
        if (running && (write_stream || read_stream) && op_ready) begin
          stream_count <= stream_count + 15'd1;
          stream_last  <= (stream_count + 15'd1 == 15'(PAGE_FLASH_BYTES - 1));
          stream_open  <= !stream_last;
        end
        if (running && status_step && op_ready)
          status_issued <= 1'b1;
      end

      // Count the RE# cycles whose byte has not come back yet; the last one ends the read stream
      if (running && read_stream)
        reads_in_flight <= reads_in_flight + 3'(op_ready) - 3'(bus_read_valid);

      if (running && status_step && bus_read_valid)
        status <= bus_read_data;
    end
  end

  // LUN table
  typedef enum logic [1:0] {
    LUN_IDLE,
    LUN_BUSY,
    LUN_DATA
  } lun_state_t;

  lun_state_t      lun_state [LUNS];
  logic [LUNS-1:0] poll_due;

  // Poll interval
  // Every busy LUN is polled at most once per interval. The first poll of an operation comes at the end of the
  // interval in which it started.
  logic [TIMER_BITS-1:0] poll_timer;
  logic                  poll_tick;

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      poll_timer <= '0;
      poll_tick  <= 1'b0;
    end else begin
      poll_timer <= (poll_timer == '0) ? TIMER_BITS'(POLL_INTERVAL - 1) : poll_timer - 1'b1;
      poll_tick  <= (poll_timer == '0);
    end
  end

  // Jobs
  typedef enum logic [2:0] {
    JOB_INIT,
    JOB_PROGRAM,
    JOB_PLANE_WAIT,
    JOB_LAUNCH,
    JOB_POLL,
    JOB_POLL_PLANE1,
    JOB_OUTPUT
  } job_t;

  job_t        job;
  logic        fail_plane0;
  logic        fail_plane1;
  logic [3:0]  info_index;
  logic [1:0]  info_wait;
  logic        info_loaded;
  logic [7:0]  info_byte;
  logic        report_index;
  logic [1:0]  rotate;

  assign running = (state == C_RUN) && step_load == 2'd0;

  // Pick work, a new descriptor first, then the output of a read page, then a status poll
  descriptor_token_t head;
  logic        head_program;
  logic        head_startable;
  logic        start_new;
  logic [1:0]  output_lun;
  logic        output_found;
  logic [1:0]  poll_lun;
  logic        poll_found;

  assign head         = descriptor;
  assign head_program = head.op inside {OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX};

  // RESET LUN starts also on a busy LUN and takes over its table entry, so the aborted operation is never reported
  assign head_startable = lun_state[head.lun] == LUN_IDLE || head.op == OP_RESET_LUN;

  // Read the descriptor of the current job from the descriptor table, which holds one entry per LUN and one per
  // LUN for RESET LUN. The mover writes an entry before its token enters the FIFO, and only while the LUN is free
  // of that kind of operation, so the entry of a running job never changes. The step decoder and the page
  // information take their fields two cycles after job_lun changes.
  logic [LUNS-1:0] job_reset_entry;

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst)
      job_reset_entry <= '0;
    else if (start_new)
      job_reset_entry[head.lun] <= head.op == OP_RESET_LUN;
  end

  assign descriptor_index = {job_reset_entry[job_lun], job_lun};

  // Register the block RAM output, because it comes late in the cycle
  always_ff @(posedge onfi_clk)
    job_descriptor <= descriptor_entry;

  // Find the first LUN in turn, starting at rotate, in a vector of wishes rotated to put rotate at bit 0
  function automatic logic [2:0] first_in_turn(input logic [LUNS-1:0] wanted, input logic [1:0] start);
    logic [2*LUNS-1:0] doubled;
    logic [1:0]        offset;
    doubled = {wanted, wanted} >> start;
    offset  = '0;
    for (int i = LUNS - 1; i >= 0; i--)
      if (doubled[i])
        offset = 2'(i);
    return {|wanted, start + offset};
  endfunction

  logic [LUNS-1:0] data_wanted;
  logic [LUNS-1:0] poll_wanted;

  always_comb begin
    for (int l = 0; l < LUNS; l++) begin
      data_wanted[l] = lun_state[l] == LUN_DATA;
      poll_wanted[l] = lun_state[l] == LUN_BUSY && poll_due[l];
    end
  end

  assign {output_found, output_lun} = first_in_turn(data_wanted, rotate);
  assign {poll_found, poll_lun}     = first_in_turn(poll_wanted, rotate);

  // Take the choices a cycle before acting on them
  // Nothing they depend on changes while the scheduler idles, except through an action it takes, and a cycle with
  // an action clears them.
  logic       start_ready;
  logic       output_ready;
  logic       poll_ready;
  logic [1:0] output_pick;
  logic [1:0] poll_pick;
  logic       idle_action;

  assign start_new        = state == C_IDLE && start_ready;
  assign descriptor_ready = start_new;
  assign idle_action      = state == C_IDLE && (start_ready || output_ready || poll_ready);

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      start_ready  <= 1'b0;
      output_ready <= 1'b0;
      poll_ready   <= 1'b0;
      output_pick  <= '0;
      poll_pick    <= '0;
    end else begin
      start_ready  <= state == C_IDLE && !idle_action && descriptor_valid && head_startable
                      && (!head_program || program_start_ok);
      output_ready <= state == C_IDLE && !idle_action && output_found && info_room;
      poll_ready   <= state == C_IDLE && !idle_action && poll_found && report_room;
      output_pick  <= output_lun;
      poll_pick    <= poll_lun;
    end
  end

  // Page information in front of the codewords of a read
  page_info_t read_info;

  assign read_info  = '{zero: '0, slot: job_descriptor.slot, attempt: job_descriptor.attempt,
                        row: job_descriptor.row, page_number: job_descriptor.page_number};
  assign info_loaded = info_wait == 2'd0;
  assign info_write  = (state == C_INFO) && info_loaded && info_index != 4'(INFO_BYTES);
  assign info_data  = {1'b1, info_byte};

  // Select each byte of the page information a cycle before it is written
  logic [3:0] info_next;
  logic [7:0] read_info_bytes [16];

  always_comb begin
    read_info_bytes = '{default: 8'h00};
    for (int i = 0; i < INFO_BYTES; i++)
      read_info_bytes[i] = read_info[8*i +: 8];
  end

  assign info_next = info_loaded ? info_index + 4'd1 : 4'd0;

  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst)
      info_byte <= '0;
    else
      info_byte <= read_info_bytes[info_next];
  end

  // Reports, one per finished operation and two for a two-plane program
  logic job_pair_program;
  logic report_last;

  assign job_pair_program = (job_descriptor.op == OP_PROGRAM_PAIR) && (job == JOB_POLL_PLANE1);
  assign report_last      = !job_pair_program || report_index;
  assign report_valid     = (state == C_REPORT);

  always_comb begin
    report = '{release_lun: 1'b1, forward: 1'b1, reset_entry: job_reset_entry[job_lun], lun: job_lun, plane1: 1'b0,
               failed: fail_plane0};
    if (job == JOB_OUTPUT) begin
      report.forward = 1'b0;
      report.failed  = 1'b0;
    end else if (job_pair_program) begin
      report.release_lun = report_index;
      if (report_index) begin
        report.plane1 = 1'b1;
        report.failed = fail_plane1;
      end
    end else if (job == JOB_POLL_PLANE1) begin
      report.failed = fail_plane0 || fail_plane1;
    end else if (job_descriptor.op == OP_RESET_LUN) begin
      report.failed = 1'b0;
    end
  end

  // Scheduler
  always_ff @(posedge onfi_clk or posedge rst) begin
    if (rst) begin
      state          <= C_START;
      job            <= JOB_INIT;
      job_lun        <= '0;
      slow           <= 1'b1;
      active_sequence <= SEQ_INIT;
      sequence_pair  <= 1'b0;
      sequence_plane <= 1'b0;
      fail_plane0    <= 1'b0;
      fail_plane1    <= 1'b0;
      info_index     <= '0;
      info_wait      <= '0;
      report_index   <= 1'b0;
      rotate         <= '0;
      poll_due       <= '0;
      for (int i = 0; i < LUNS; i++)
        lun_state[i] <= LUN_IDLE;
    end else begin
      if (poll_tick)
        poll_due <= '1;

      unique case (state)
        C_START: begin
          active_sequence <= SEQ_INIT;
          job      <= JOB_INIT;
          state    <= C_RUN;
        end

        C_IDLE: begin
          if (start_new) begin
            lun_state[head.lun]          <= LUN_BUSY;
            poll_due[head.lun]           <= !(head.op inside {OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX,
                                                              OP_ERASE_PAIR, OP_READ, OP_RESET_LUN});
            job_lun                      <= head.lun;
            sequence_pair                <= (head.op == OP_PROGRAM_PAIR);
            sequence_plane               <= 1'b0;
            unique case (head.op)
              OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX: begin
                active_sequence <= SEQ_PROGRAM;
                job      <= JOB_PROGRAM;
                state    <= C_RUN;
              end
              OP_ERASE_PAIR: begin
                active_sequence <= SEQ_ERASE;
                job      <= JOB_LAUNCH;
                state    <= C_RUN;
              end
              OP_READ: begin
                active_sequence <= SEQ_READ;
                job      <= JOB_LAUNCH;
                state    <= C_RUN;
              end
              OP_RESET_LUN: begin
                active_sequence <= SEQ_RESET_LUN;
                job      <= JOB_LAUNCH;
                state    <= C_RUN;
              end
              default: ;
            endcase
          end else if (output_ready) begin
            job_lun    <= output_pick;
            job        <= JOB_OUTPUT;
            info_index  <= '0;
            info_wait   <= 2'd3;
            rotate     <= output_pick + 2'd1;
            state      <= C_INFO;
          end else if (poll_ready) begin
            job_lun        <= poll_pick;
            job            <= JOB_POLL;
            active_sequence <= SEQ_STATUS;
            sequence_plane <= 1'b0;
            rotate         <= poll_pick + 2'd1;
            state          <= C_RUN;
          end
        end

        C_INFO: begin
          // Wait for the job's descriptor and select the first byte, then write one byte per cycle
          if (!info_loaded) begin
            info_wait <= info_wait - 2'd1;
          end else if (info_index == 4'(INFO_BYTES)) begin
            active_sequence <= SEQ_OUTPUT;
            state        <= C_RUN;
          end else begin
            info_index <= info_index + 4'd1;
          end
        end

        C_RUN: begin
          if (running && step.kind == STEP_END) begin
            state <= C_IDLE;
            unique case (job)
              JOB_INIT:
                slow <= 1'b0;
              JOB_PROGRAM:
                if (sequence_pair && !sequence_plane) begin
                  active_sequence <= SEQ_STATUS;
                  job      <= JOB_PLANE_WAIT;
                  state    <= C_RUN;
                end else begin
                  poll_due[job_lun] <= 1'b0;
                end
              JOB_PLANE_WAIT: begin
                state <= C_RUN;
                if (status[STATUS_READY]) begin
                  active_sequence       <= SEQ_PROGRAM;
                  sequence_plane <= 1'b1;
                  job            <= JOB_PROGRAM;
                end
              end
              JOB_LAUNCH:
                poll_due[job_lun] <= 1'b0;
              JOB_POLL:
                if (!status[STATUS_READY]) begin
                  poll_due[job_lun] <= 1'b0;
                end else begin
                  fail_plane0 <= status[STATUS_FAIL];
                  fail_plane1 <= 1'b0;
                  unique case (job_descriptor.op)
                    OP_READ:
                      lun_state[job_lun] <= LUN_DATA;
                    OP_PROGRAM_PAIR, OP_ERASE_PAIR: begin
                      active_sequence <= SEQ_STATUS;
                      sequence_plane <= 1'b1;
                      job            <= JOB_POLL_PLANE1;
                      state          <= C_RUN;
                    end
                    default: begin
                      report_index <= 1'b0;
                      state        <= C_REPORT;
                    end
                  endcase
                end
              JOB_POLL_PLANE1: begin
                fail_plane1  <= status[STATUS_FAIL];
                report_index <= 1'b0;
                state        <= C_REPORT;
              end
              JOB_OUTPUT: begin
                report_index <= 1'b0;
                state        <= C_REPORT;
              end
              default: ;
            endcase
          end
        end

        C_REPORT: begin
          report_index <= 1'b1;
          if (report_last) begin
            lun_state[job_lun] <= LUN_IDLE;
            state              <= C_IDLE;
          end
        end

        default:
          state <= C_IDLE;
      endcase
    end
  end

endmodule
