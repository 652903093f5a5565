// ONFI bus cycle engine

module onfi_bus
  import flash_pkg::*;
#(
  parameter int READ_LATENCY = 6
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       slow,

  // One operation per 20 ns bus cycle
  input  logic       op_valid,
  output logic       op_ready,
  output logic       waiting,
  input  bus_op_t    op_kind,
  input  logic [7:0] op_byte,
  input  logic [5:0] op_cycles,

  // Byte of a read cycle, READ_LATENCY onfi_clk cycles after the cycle started
  output logic       read_valid,
  output logic [7:0] read_data,

  // Pin controls
  output logic       we_start,
  output logic       re_start,
  output logic       strobe_end,
  output logic [7:0] dq_out,
  output logic       dq_enable,
  output logic       cle,
  output logic       ale,
  output logic       ce_n,
  input  logic [7:0] dq_in
);

  // Bus cycle phase
  // A bus cycle is two onfi_clk cycles, and every decision is taken at the edge that starts one.
  // The engine and its pin registers take no asynchronous reset, because a reset in mid-cycle would cut a strobe
  // or the hold of DQ, CLE, ALE or CE# short. Their initial values hold from configuration, and in reset the engine
  // finishes the bus cycle in progress and then parks the bus.
  logic phase;
  logic advance;

  always_ff @(posedge clk)
    phase <= !phase;

  assign advance = phase;

  // Cycle state
  logic [5:0] hold;
  logic [2:0] we_gap;
  logic [2:0] re_gap;
  logic [1:0] ce_age;
  logic       cycle_slow;
  logic       bus_idle;

  // Take the values of the registers without reset from configuration
  initial begin
    phase      = 1'b0;
    hold       = '0;
    we_gap     = '1;
    re_gap     = '1;
    ce_age     = '0;
    cycle_slow = 1'b1;
    cle        = 1'b0;
    ale        = 1'b0;
    ce_n       = 1'b1;
    dq_out     = '0;
    dq_enable  = 1'b0;
  end

  // Decide the next bus cycle
  logic cle_needed;
  logic ale_needed;
  logic latch_match;
  logic turnaround_done;
  logic strobe_op;
  logic execute;
  logic setup;

  assign strobe_op       = (op_kind != BUS_WAIT);
  assign cle_needed      = (op_kind == BUS_COMMAND);
  assign ale_needed      = (op_kind == BUS_ADDRESS);
  assign latch_match     = (cle == cle_needed) && (ale == ale_needed);
  assign turnaround_done = (op_kind == BUS_READ) ? (we_gap >= 3'd4) : (re_gap >= 3'd5);

  // Decide in the first onfi_clk cycle of a bus cycle and act at the edge that starts the next one. The engine's
  // state changes only at that edge, and an operation offered in the first cycle stays offered until it is taken.
  // A reset clears a decision at once, so no bus cycle starts in reset. The strobe of a decided cycle is kept in a
  // register of its own, so that a reset meeting the edge that starts it can only start it or not, and a started
  // strobe then runs in full.
  logic will_execute;
  logic will_setup;
  logic will_write;
  logic will_read;
  logic can_strobe;

  assign can_strobe = op_valid && hold == '0 && strobe_op && latch_match && turnaround_done && ce_age >= 2'd2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      will_execute <= 1'b0;
      will_setup   <= 1'b0;
      will_write   <= 1'b0;
      will_read    <= 1'b0;
    end else if (!advance) begin
      will_execute <= can_strobe || (op_valid && hold == '0 && !strobe_op);
      will_setup   <= op_valid && hold == '0 && strobe_op && !latch_match;
      will_write   <= can_strobe && op_kind != BUS_READ;
      will_read    <= can_strobe && op_kind == BUS_READ;
    end
  end

  assign execute  = advance && will_execute;
  assign waiting  = hold != '0;
  assign setup    = advance && will_setup;
  assign op_ready = execute;

  assign we_start   = advance && will_write;
  assign re_start   = advance && will_read;
  assign strobe_end = advance && (!cycle_slow || hold == 6'd2);
  assign bus_idle   = we_gap >= 3'd4 && re_gap != 3'd0;

  always_ff @(posedge clk) begin
    if (advance) begin
      // Park the bus in reset with CE# high and CLE and ALE low, four bus cycles after the last WE# cycle started
      // and one after the last RE# cycle, which covers tCH, tCLH and tALH in timing mode 0 and the release of DQ.
      // The reset is sampled here without a synchronizer, because both outcomes are legal on an idle bus.
      if (rst && bus_idle) begin
        ce_n   <= 1'b1;
        cle    <= 1'b0;
        ale    <= 1'b0;
        ce_age <= '0;
      end else begin
        ce_n <= 1'b0;
        if (ce_age != 2'd3)
          ce_age <= ce_age + 2'd1;
      end

      if (we_start)
        we_gap <= '0;
      else if (we_gap != '1)
        we_gap <= we_gap + 3'd1;

      if (re_start)
        re_gap <= '0;
      else if (re_gap != '1)
        re_gap <= re_gap + 3'd1;

      dq_enable <= we_start || (we_gap < (cycle_slow ? 3'd4 : 3'd1));

      // Present the byte of a waiting operation before it executes, which is safe because DQ changes while WE# is high
      if (hold == '0 && op_valid && op_kind != BUS_READ && op_kind != BUS_WAIT)
        dq_out <= op_byte;

      if (hold != '0) begin
        hold <= hold - 6'd1;
      end else if (execute) begin
        cycle_slow <= slow;
        if (op_kind == BUS_WAIT) begin
          cle  <= 1'b0;
          ale  <= 1'b0;
          hold <= (op_cycles > 6'd1) ? op_cycles - 6'd1 : 6'd0;
        end else begin
          hold <= slow ? 6'd4 : 6'd0;
        end
      end else if (setup) begin
        cle <= cle_needed;
        ale <= ale_needed;
      end
    end
  end

  // Returned bytes
  logic [READ_LATENCY-1:0] read_pipe;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)
      read_pipe <= '0;
    else
      read_pipe <= {read_pipe[READ_LATENCY-2:0], re_start};
  end

  assign read_valid = read_pipe[READ_LATENCY-1];
  assign read_data  = dq_in;

endmodule
