// BCH decoder Berlekamp-Massey stage

module bch_berlekamp_massey
  import bch_code_pkg::*;
#(
  parameter int TAG_WIDTH = 4
) (
  input  logic                           clk,
  input  logic                           rst,

  input  logic                           in_valid,
  output logic                           in_ready,
  input  logic [PARITY_BITS-1:0]         in_syndrome,
  input  logic [TAG_WIDTH-1:0]           in_tag,
  input  logic [1:0]                     in_slot,

  output logic                           out_valid,
  input  logic                           out_ready,
  output logic [(T+1)*FIELD_BITS-1:0]    out_coefficient,
  output logic [4:0]                     out_degree,
  output logic                           out_skip,
  output logic [TAG_WIDTH-1:0]           out_tag,
  output logic [1:0]                     out_slot,

  input  logic                           trace_busy,
  output logic                           trace_valid,
  output logic [(T+1)*FIELD_BITS-1:0]    trace_locator
);

  localparam int ISSUE_CYCLES = T + 1;
  localparam int LAMBDA_SHIFT_LAST = T + 2;
  localparam int ACCUMULATE_FIRST = 5;
  localparam int ACCUMULATE_LAST = T + 5;
  localparam int ITERATION_LAST = T + 6;
  localparam int LAST_SYNDROME = 2 * T - 1;

  typedef enum logic [2:0] {
    IDLE, START, LOAD, ITERATE, TRACE, SCALE, DONE
  } state_t;

  state_t                  state;
  logic [T-1:0]            odd_select;
  logic [FIELD_BITS-1:0]   odd_syndrome;
  logic [FIELD_BITS-1:0]   lambda_chain [T+1];
  logic [FIELD_BITS-1:0]   b_chain [T+1];
  logic [FIELD_BITS-1:0]   lambda_delayed;
  logic [FIELD_BITS-1:0]   b_delayed;
  logic [FIELD_BITS-1:0]   b_delayed_twice;
  logic [FIELD_BITS-1:0]   gamma;
  logic [FIELD_BITS-1:0]   delta;
  logic [FIELD_BITS-1:0]   delta_sum;
  logic signed [6:0]       k;
  logic                    update;
  logic [4:0]              cycle;
  logic [4:0]              iteration;
  logic                    syndrome_nonzero;

  (* ram_style = "block", no_rw_check *) logic [FIELD_BITS-1:0] syndrome_memory [64];
  logic [FIELD_BITS-1:0]   load_value;
  logic [FIELD_BITS-1:0]   load_square;
  logic [5:0]              load_address;
  logic [5:0]              load_odd;
  logic signed [6:0]       syndrome_index;
  logic [FIELD_BITS-1:0]   syndrome_read;
  logic [FIELD_BITS-1:0]   syndrome_value;

  logic [FIELD_BITS-1:0]   gamma_lambda;
  logic [FIELD_BITS-1:0]   delta_b;
  logic [FIELD_BITS-1:0]   discrepancy_term;
  logic [FIELD_BITS-1:0]   lambda_next;

  assign in_ready  = state == LOAD && load_address == 6'(LAST_SYNDROME);
  assign out_valid = state == DONE;
  assign update    = delta != '0 && k >= 0;

  assign trace_valid = state == TRACE && !trace_busy;
  for (genvar i = 0; i <= T; i++) begin : g_flatten
    assign out_coefficient[i*FIELD_BITS +: FIELD_BITS] = lambda_chain[i];
  end
  assign trace_locator = out_coefficient;

  // Field multipliers
  bch_gf_multiplier multiplier_gamma (
    .clk     (clk),
    .a       (gamma),
    .b       (lambda_chain[0]),
    .product (gamma_lambda)
  );

  bch_gf_multiplier multiplier_delta (
    .clk     (clk),
    .a       (delta),
    .b       (b_delayed),
    .product (delta_b)
  );

  bch_gf_multiplier multiplier_syndrome (
    .clk     (clk),
    .a       (lambda_chain[T]),
    .b       (syndrome_value),
    .product (discrepancy_term)
  );

  assign lambda_next = gamma_lambda ^ delta_b;

  bch_gf_square squarer (
    .value  (load_value),
    .square (load_square)
  );

  // Syndrome memory, S_j at address j
  always_ff @(posedge clk)
    if (state == LOAD)
      syndrome_memory[load_address] <= load_value;

  // Read S_(2r+3-c) to meet Lambda'_c at the chain tail, zero outside 1 .. 47
  // The block RAM output is registered once more because its clock-to-output delay leaves no room for the multiplier.
  always_ff @(posedge clk)
    if (syndrome_index >= 1 && syndrome_index <= 7'(LAST_SYNDROME))
      syndrome_read <= syndrome_memory[syndrome_index[5:0]];
    else
      syndrome_read <= '0;

  always_ff @(posedge clk)
    syndrome_value <= syndrome_read;

  // Pick the odd syndromes in turn from the syndrome stage, which holds them until the load has ended
  always_comb begin
    odd_syndrome = '0;
    for (int n = 0; n < T; n++)
      odd_syndrome |= in_syndrome[n*FIELD_BITS +: FIELD_BITS] & {FIELD_BITS{odd_select[n]}};
  end

  always_ff @(posedge clk)
    if (state == IDLE)
      odd_select <= T'(1);
    else if (state == START || (state == LOAD && load_address > 6'(T - 1) && load_address != 6'(LAST_SYNDROME)))
      odd_select <= odd_select << 1;

  // Sequence the sector
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      out_tag        <= '0;
      out_slot       <= '0;
      out_skip       <= 1'b0;
      out_degree     <= '0;
      gamma          <= '0;
      delta          <= '0;
      delta_sum      <= '0;
      k              <= '0;
      cycle          <= '0;
      iteration      <= '0;
      syndrome_nonzero <= 1'b0;
      load_value     <= '0;
      load_address   <= '0;
      load_odd       <= '0;
      syndrome_index <= '0;
    end else begin
      case (state)
        IDLE:
          if (in_valid) begin
            out_tag       <= in_tag;
            out_slot      <= in_slot;
            state         <= START;
          end

        START: begin
          gamma            <= FIELD_BITS'(1);
          delta            <= odd_syndrome;
          delta_sum        <= '0;
          k                <= '0;
          cycle            <= '0;
          iteration        <= '0;
          load_value       <= odd_syndrome;
          load_address     <= 6'd1;
          load_odd         <= 6'd1;
          syndrome_nonzero <= 1'b0;
          state            <= LOAD;
        end

        // Write S_1 .. S_47, the even ones as squares, and skip the search for an error-free sector
        LOAD: begin
          syndrome_nonzero <= syndrome_nonzero || load_value != '0;
          if (load_address == 6'(LAST_SYNDROME)) begin
            if (syndrome_nonzero || load_value != '0) begin
              out_skip <= 1'b0;
              state    <= ITERATE;
            end else begin
              out_skip <= 1'b1;
              state    <= DONE;
            end
          end else if (load_address <= 6'(T - 1)) begin
            load_value   <= load_square;
            load_address <= load_address << 1;
          end else begin
            load_value   <= odd_syndrome;
            load_address <= load_odd + 6'd2;
            load_odd     <= load_odd + 6'd2;
          end
        end

        ITERATE: begin
          if (cycle == 5'd0)
            syndrome_index <= 7'(2 * iteration + 3);
          else
            syndrome_index <= syndrome_index - 7'sd1;

          if (cycle >= 5'(ACCUMULATE_FIRST) && cycle <= 5'(ACCUMULATE_LAST))
            delta_sum <= delta_sum ^ discrepancy_term;

          if (cycle == 5'(ITERATION_LAST)) begin
            cycle     <= '0;
            delta     <= delta_sum;
            delta_sum <= '0;
            if (update) begin
              gamma <= delta;
              k     <= -k - 7'sd1;
            end else begin
              k <= k + 7'sd1;
            end
            iteration <= iteration + 5'd1;
            if (iteration == 5'(T - 1))
              state <= TRACE;
          end else begin
            cycle <= cycle + 5'd1;
          end
        end

        // Keep the trace pulses of the two stages apart
        TRACE:
          if (!trace_busy) begin
            gamma      <= chien_scale(5'd0);
            delta      <= '0;
            cycle      <= '0;
            out_degree <= '0;
            state      <= SCALE;
          end

        // Scale Lambda_i to its Chien start value, and find the degree as Lambda_i passes the head
        SCALE: begin
          if (cycle <= 5'(T) && lambda_chain[0] != '0)
            out_degree <= cycle;
          if (cycle < 5'(T))
            gamma <= chien_scale(cycle + 5'd1);
          cycle <= cycle + 5'd1;
          if (cycle == 5'(LAMBDA_SHIFT_LAST))
            state <= DONE;
        end

        DONE:
          if (out_ready)
            state <= IDLE;

        default:
          state <= IDLE;
      endcase
    end
  end

  // Shift Lambda through the multipliers, Lambda'_c enters the tail two cycles after Lambda_c leaves the head
  always_ff @(posedge clk) begin
    if (state == START) begin
      for (int i = 0; i <= T; i++)
        lambda_chain[i] <= i == 0 ? FIELD_BITS'(1) : '0;
    end else if ((state == ITERATE || state == SCALE) && cycle <= 5'(LAMBDA_SHIFT_LAST)) begin
      for (int i = 0; i < T; i++)
        lambda_chain[i] <= lambda_chain[i+1];
      lambda_chain[T] <= lambda_next;
    end
  end

  // Shift B, taking x Lambda or x^2 B into the tail
  always_ff @(posedge clk) begin
    if (state == START) begin
      for (int i = 0; i <= T; i++)
        b_chain[i] <= i == 0 ? FIELD_BITS'(1) : '0;
    end else if (state == ITERATE && cycle < 5'(ISSUE_CYCLES)) begin
      for (int i = 0; i < T; i++)
        b_chain[i] <= b_chain[i+1];
      b_chain[T] <= update ? lambda_delayed : b_delayed_twice;
    end
  end

  // Delay the chain heads, zero before the first coefficient of every pass
  always_ff @(posedge clk) begin
    if (state != ITERATE || cycle == 5'(ITERATION_LAST)) begin
      lambda_delayed  <= '0;
      b_delayed       <= '0;
      b_delayed_twice <= '0;
    end else if (cycle < 5'(ISSUE_CYCLES)) begin
      lambda_delayed  <= lambda_chain[0];
      b_delayed       <= b_chain[0];
      b_delayed_twice <= b_delayed;
    end
  end

endmodule
