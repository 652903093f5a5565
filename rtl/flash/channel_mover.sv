// Channel mover

module channel_mover
  import recorder_pkg::*;
  import flash_pkg::*;
#(
  parameter int PAGE_SECTORS = SECTORS_PER_PAGE
) (
  input  logic             sys_clk,
  input  logic             sys_rst,

  // Manager
  input  logic             command_valid,
  output logic             command_ready,
  input  channel_command_t command,
  output logic             done_valid,
  input  logic             done_ready,
  output channel_done_t    done,
  output logic             channel_reset,

  // Ring port
  output logic             ring_request_valid,
  input  logic             ring_request_ready,
  output logic             ring_request_write,
  output logic [17:0]      ring_request_burst,
  output logic             ring_write_valid,
  input  logic             ring_write_ready,
  output logic [31:0]      ring_write_data,
  input  logic             ring_write_done,
  input  logic             ring_read_valid,
  output logic             ring_read_ready,
  input  logic [31:0]      ring_read_data,
  input  logic             ring_read_last,

  // Descriptor FIFO, write side
  output logic             descriptor_valid,
  input  logic             descriptor_ready,
  output descriptor_t      descriptor,
  input  logic [3:0]       descriptor_free,
  input  logic             descriptor_in_reset,

  // Report FIFO, read side
  input  logic             report_valid,
  output logic             report_ready,
  input  report_t          report,
  input  logic             report_in_reset,

  // Page data FIFO, write side
  output logic             page_valid,
  output logic [31:0]      page_data,
  input  logic [9:0]       page_free,
  input  logic             page_in_reset,

  // Corrected data FIFO, read side
  input  logic             data_valid,
  output logic             data_ready,
  input  logic [33:0]      data,
  input  logic [9:0]       data_count,
  input  logic             data_in_reset,

  // Counters
  output logic [31:0]      programs,
  output logic [31:0]      fails,
  output logic [31:0]      erases,
  output logic [31:0]      reads,
  output logic [31:0]      uncorrectable_sectors,
  output logic [31:0]      corrected_bits
);

  // Channel state
  // The channel is down while any crossing FIFO restarts. It comes up once every side is out of reset and the
  // reports from before the reset have been taken, so that no old report can free a LUN of a new command.
  logic       down;
  logic       channel_up;
  logic       initialized;
  logic       notice_pending;
  logic [3:0] lun_busy;
  logic [3:0] lun_resetting;

  assign down = descriptor_in_reset || report_in_reset || page_in_reset || data_in_reset;

  // Program streaming
  logic        reader_start;
  logic        reader_busy;
  logic        reader_request_valid;
  logic        reader_request_ready;
  logic [17:0] reader_request_burst;

  ring_page_reader #(.PAGE_SECTORS(PAGE_SECTORS)) reader (
    .clk(sys_clk), .rst(sys_rst),
    .start(reader_start), .start_pair(command.op == OP_PROGRAM_PAIR), .start_index(command.op == OP_PROGRAM_INDEX),
    .start_slot(command.slot), .start_slot_pair(command.slot_pair), .start_page_number(command.page_number),
    .start_recording(command.recording), .start_index_records(command.index_records),
    .busy(reader_busy), .abort(page_in_reset),
    .request_valid(reader_request_valid), .request_ready(reader_request_ready),
    .request_burst(reader_request_burst),
    .read_valid(ring_read_valid), .read_ready(ring_read_ready), .read_data(ring_read_data),
    .page_valid, .page_data, .page_free
  );

  // Read pages back into the ring, with a register slice in front of the ring's write data
  logic          writer_write_valid;
  logic          writer_write_ready;
  logic [31:0]   writer_write_data;
  logic          writer_request_valid;
  logic          writer_request_ready;
  logic [17:0]   writer_request_burst;
  logic          writer_done_valid;
  logic          writer_done_ready;
  channel_done_t writer_done;

  ring_page_writer #(.PAGE_SECTORS(PAGE_SECTORS)) writer (
    .clk(sys_clk), .rst(sys_rst),
    .data_valid, .data_ready, .data, .data_count,
    .restart(data_in_reset),
    .request_valid(writer_request_valid), .request_ready(writer_request_ready),
    .request_burst(writer_request_burst),
    .write_valid(writer_write_valid), .write_ready(writer_write_ready), .write_data(writer_write_data),
    .write_done(ring_write_done),
    .done_valid(writer_done_valid), .done_ready(writer_done_ready), .done(writer_done)
  );

  // The writer sees a registered room flag instead of the slice's ready, so that the ring's write ready does not
  // reach the corrected data FIFO in one cycle. Room is registered from a count of at most one, so the slice (four
  // words and its output register) never fills.
  logic       write_room;
  logic [2:0] write_count;

  sync_fifo #(.WIDTH(32), .DEPTH(4)) write_slice (
    .clk(sys_clk), .rst(sys_rst),
    .write_valid(writer_write_valid && write_room), .write_ready(), .write_data(writer_write_data),
    .read_valid(ring_write_valid), .read_ready(ring_write_ready), .read_data(ring_write_data), .count(write_count)
  );

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      write_room <= 1'b0;
    else
      write_room <= write_count <= 3'd1;
  end

  assign writer_write_ready = write_room;

  // Share the request channel, alternating when both ask, through a register slice
  logic choose_writer;
  logic request_room;
  logic prefer_writer;

  assign choose_writer        = writer_request_valid && (!reader_request_valid || prefer_writer);
  assign reader_request_ready = request_room && !choose_writer;
  assign writer_request_ready = request_room && choose_writer;

  sync_fifo #(.WIDTH(19), .DEPTH(2)) request_slice (
    .clk(sys_clk), .rst(sys_rst),
    .write_valid(reader_request_valid || writer_request_valid), .write_ready(request_room),
    .write_data({choose_writer, choose_writer ? writer_request_burst : reader_request_burst}),
    .read_valid(ring_request_valid), .read_ready(ring_request_ready),
    .read_data({ring_request_write, ring_request_burst}), .count()
  );

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      prefer_writer <= 1'b0;
    else if (request_room && (reader_request_valid || writer_request_valid))
      prefer_writer <= !choose_writer;
  end

  // Commands
  // Every command holds a LUN until its last report, and a RESET LUN holds it a second time, so at most eight
  // descriptors wait in the FIFO of eight. The room in the FIFO is judged a cycle late and covers a descriptor still
  // on its way into it. The parts of command_ready that do not depend on the command are merged into one register,
  // taking, which is high when the channel will be up without a reset notice and the FIFO has room. The LUN of a
  // command is marked busy from the registered descriptor a cycle after the command is taken, so no command is taken
  // in that cycle.
  logic command_program;
  logic command_reset;
  logic command_accept;
  logic taking;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      taking <= 1'b0;
    else
      taking <= !down && descriptor_ready && descriptor_free >= 4'd3
                && (channel_up || (!report_valid && !notice_pending));
  end

  assign command_program = command.op inside {OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX};
  assign command_reset   = command.op == OP_RESET_LUN;
  assign command_ready   = taking && !descriptor_valid && !lun_resetting[command.row.lun]
                           && (command_reset || !lun_busy[command.row.lun]) && !(command_program && reader_busy);
  assign command_accept  = command_valid && command_ready;
  assign reader_start    = command_accept && command_program;

  // Write the descriptor a cycle after the command is taken
  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      descriptor_valid <= 1'b0;
      descriptor       <= '0;
    end else begin
      descriptor_valid <= command_accept;
      descriptor       <= '{op: command.op, attempt: command.attempt, row: command.row,
                            page_number: command.page_number, slot: command.slot};
    end
  end

  // Copy of the descriptor table for the reports, read at the entry of the report at the FIFO output
  // An entry is written only while no report of its LUN and kind can be waiting, because a command needs its LUN
  // free and the channel comes up after a reset only once the older reports are taken. A report waits two cycles
  // at the FIFO output for its entry, which passes the block RAM and a register.
  typedef struct packed {
    channel_op_t op;
    logic [3:0]  attempt;
    flash_row_t  row;
    logic [31:0] page_number;
  } report_fields_t;

  report_fields_t report_fields;
  report_fields_t report_entry_read;
  report_fields_t report_entry;
  logic [1:0]     report_age;
  logic           report_loaded;

  assign report_fields = '{op: descriptor.op, attempt: descriptor.attempt, row: descriptor.row,
                           page_number: descriptor.page_number};

  ram_sdp #(.WIDTH($bits(report_fields_t)), .DEPTH(512), .READ_WRITE_CHECK(1'b0)) report_table (
    .clk(sys_clk), .write_enable(descriptor_valid),
    .write_address({6'd0, descriptor.op == OP_RESET_LUN, descriptor.row.lun}),
    .write_data(report_fields),
    .read_enable(1'b1), .read_address({6'd0, report.reset_entry, report.lun}), .read_data(report_entry_read)
  );

  always_ff @(posedge sys_clk)
    report_entry <= report_entry_read;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst)
      report_age <= '0;
    else if (!report_valid || report_ready)
      report_age <= '0;
    else if (!report_loaded)
      report_age <= report_age + 2'd1;
  end

  assign report_loaded = report_age == 2'd2;

  // Completions, controller reports ahead of read completions
  logic done_load;

  assign done_load         = !done_valid || done_ready;
  assign report_ready      = report_valid && report_loaded && (!report.forward || done_load);
  assign writer_done_ready = done_load && !(report_valid && report.forward) && writer_done_valid;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      done_valid <= 1'b0;
      done       <= '0;
    end else if (done_load) begin
      done_valid <= 1'b0;
      if (report_valid && report.forward) begin
        done_valid <= report_loaded;
        done       <= '{op: report_entry.op, attempt: report_entry.attempt,
                        page_number: report_entry.page_number + {28'd0, report.plane1, 3'd0},
                        row: '{lun: report_entry.row.lun, block: report_entry.row.block | 11'(report.plane1),
                               page: report_entry.row.page},
                        failed: report.failed, uncorrectable: '0, corrected: '0};
      end else if (writer_done_valid) begin
        done_valid <= 1'b1;
        done       <= writer_done;
      end
    end
  end

  // LUNs in use, and the reset notice
  // The operation that a RESET LUN aborts may report before the reset or never, so the report of the reset frees
  // the LUN from both.
  logic report_release;
  logic report_reset;

  assign report_release = report_valid && report_ready && report.release_lun;
  assign report_reset   = report.reset_entry;

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      lun_busy       <= '0;
      lun_resetting  <= '0;
      channel_up     <= 1'b0;
      initialized    <= 1'b0;
      notice_pending <= 1'b0;
      channel_reset  <= 1'b0;
    end else begin
      channel_reset <= 1'b0;
      for (int l = 0; l < LUNS; l++) begin
        if (report_release && report.lun == 2'(l)) begin
          lun_busy[l] <= 1'b0;
          if (report_reset)
            lun_resetting[l] <= 1'b0;
        end
        if (descriptor_valid && descriptor.row.lun == 2'(l)) begin
          if (descriptor.op == OP_RESET_LUN)
            lun_resetting[l] <= 1'b1;
          else
            lun_busy[l] <= 1'b1;
        end
      end

      if (down) begin
        lun_busy      <= '0;
        lun_resetting <= '0;
        channel_up    <= 1'b0;
        if (initialized)
          notice_pending <= 1'b1;
      end else if (!channel_up && !report_valid) begin
        channel_up     <= 1'b1;
        initialized    <= 1'b1;
        notice_pending <= 1'b0;
        channel_reset  <= notice_pending;
      end
    end
  end

  // Counters, on completions taken by the manager
  // The increments pass two registers before they are added, to keep the popcount and the adds apart.
  logic        add_program;
  logic        add_fail;
  logic        add_erase;
  logic        add_read;
  logic [15:0] add_mask;
  logic [4:0]  add_uncorrectable;
  logic [9:0]  add_corrected;
  logic [9:0]  add_corrected_next;
  logic [4:0]  mask_count;

  always_comb begin
    mask_count = '0;
    for (int i = 0; i < 16; i++)
      mask_count = mask_count + 5'(add_mask[i]);
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      add_program        <= 1'b0;
      add_fail           <= 1'b0;
      add_erase          <= 1'b0;
      add_read           <= 1'b0;
      add_mask           <= '0;
      add_corrected_next <= '0;
      add_uncorrectable  <= '0;
      add_corrected      <= '0;
    end else begin
      add_program        <= 1'b0;
      add_fail           <= 1'b0;
      add_erase          <= 1'b0;
      add_read           <= 1'b0;
      add_mask           <= '0;
      add_corrected_next <= '0;
      if (done_valid && done_ready)
        unique case (done.op)
          OP_PROGRAM, OP_PROGRAM_PAIR, OP_PROGRAM_INDEX: begin
            add_program <= !done.failed;
            add_fail    <= done.failed;
          end
          OP_ERASE_PAIR: begin
            add_erase <= !done.failed;
            add_fail  <= done.failed;
          end
          OP_READ: begin
            add_read           <= 1'b1;
            add_mask           <= done.uncorrectable;
            add_corrected_next <= done.corrected;
          end
          default: ;
        endcase
      add_uncorrectable <= mask_count;
      add_corrected     <= add_corrected_next;
    end
  end

  always_ff @(posedge sys_clk or posedge sys_rst) begin
    if (sys_rst) begin
      programs              <= '0;
      fails                 <= '0;
      erases                <= '0;
      reads                 <= '0;
      uncorrectable_sectors <= '0;
      corrected_bits        <= '0;
    end else begin
      programs              <= programs + 32'(add_program);
      fails                 <= fails + 32'(add_fail);
      erases                <= erases + 32'(add_erase);
      reads                 <= reads + 32'(add_read);
      uncorrectable_sectors <= uncorrectable_sectors + 32'(add_uncorrectable);
      corrected_bits        <= corrected_bits + 32'(add_corrected);
    end
  end

endmodule
