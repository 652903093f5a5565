// BCH decoder Chien search stage

module bch_chien_stage
  import bch_code_pkg::*;
#(
  parameter int TAG_WIDTH = 4
) (
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        in_valid,
  output logic                        in_ready,
  input  logic [(T+1)*FIELD_BITS-1:0] in_coefficient,
  input  logic [4:0]                  in_degree,
  input  logic                        in_skip,
  input  logic [TAG_WIDTH-1:0]        in_tag,
  input  logic [1:0]                  in_slot,

  output logic                        mask_write_enable,
  output logic [10:0]                 mask_write_address,
  output logic [7:0]                  mask_write_data,

  output logic                        out_valid,
  input  logic                        out_ready,
  output logic                        out_correct,
  output logic                        out_uncorrectable,
  output logic [5:0]                  out_error_count,
  output logic                        out_bank,
  output logic [TAG_WIDTH-1:0]        out_tag,
  output logic [1:0]                  out_slot
);

  localparam int POSITIONS = CHIEN_POSITIONS;
  localparam int CODE_BITS = 8 * CODE_BYTES;
  localparam int SEARCH_CYCLES = (CODE_BITS + POSITIONS - 1) / POSITIONS;
  localparam int LAST_CYCLE_POSITIONS = CODE_BITS - (SEARCH_CYCLES - 1) * POSITIONS;

  typedef enum logic [1:0] {
    IDLE, SEARCH, DRAIN, DONE
  } state_t;

  state_t                        state;
  logic [(T+1)*FIELD_BITS-1:0]   coefficient;
  logic [(T+1)*FIELD_BITS-1:0]   coefficient_next;
  logic [POSITIONS*FIELD_BITS-1:0] value;
  logic [4:0]                    degree;
  logic [10:0]                   search_cycle;
  logic                          value_valid;
  logic                          value_last;
  logic [1:0]                    value_phase;
  logic [POSITIONS-1:0]          value_zero;
  logic                          root_valid;
  logic [1:0]                    root_phase;
  logic [POSITIONS-1:0]          root_flags;
  logic [2:0]                    root_count;
  logic [5:0]                    held_flags;
  logic [10:0]                   mask_byte;
  logic [5:0]                    error_count;
  logic                          bank;
  logic [1:0]                    drain_cycle;

  bch_chien_evaluate evaluate (
    .clk         (clk),
    .coefficient (coefficient),
    .value       (value)
  );

  bch_chien_update update (
    .coefficient      (coefficient),
    .next_coefficient (coefficient_next)
  );

  // Stop elaboration for another search width, because the mask packing is written for six positions per cycle
  if (POSITIONS != 6) begin : g_six_positions
    $error("bch_chien_stage packs the root flags of exactly six positions per cycle");
  end

  assign in_ready  = state == IDLE;
  assign out_valid = state == DONE;

  // Test the values for roots, flag p of a cycle in bit POSITIONS - 1 - p so that the flags read in stream order
  // The last cycle runs past the end of the codeword, and its extra values are dropped.
  always_comb begin
    for (int p = 0; p < POSITIONS; p++)
      value_zero[POSITIONS-1-p] = value[p*FIELD_BITS +: FIELD_BITS] == '0
                                  && (!value_last || p < LAST_CYCLE_POSITIONS);
    root_count = '0;
    for (int p = 0; p < POSITIONS; p++)
      root_count = root_count + 3'(root_flags[p]);
  end

  // Pack the flags of four cycles into three mask bytes, the first flag of a byte in bit 7, the bit that it flips
  always_comb begin
    case (root_phase)
      2'd1: mask_write_data = {held_flags[5:0], root_flags[5:4]};
      2'd2: mask_write_data = {held_flags[3:0], root_flags[5:2]};
      2'd3: mask_write_data = {held_flags[1:0], root_flags[5:0]};
      default: mask_write_data = '0;
    endcase
  end

  assign mask_write_enable  = root_valid && root_phase != 2'd0 && mask_byte < 11'(DATA_BYTES);
  assign mask_write_address = {bank, mask_byte[9:0]};

  // Step the coefficients, POSITIONS positions per cycle
  always_ff @(posedge clk)
    if (state == IDLE)
      coefficient <= in_coefficient;
    else
      coefficient <= coefficient_next;

  // Evaluate and test for roots, the evaluation has one register stage inside
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      value_valid <= 1'b0;
      value_last  <= 1'b0;
      value_phase <= '0;
      root_valid  <= 1'b0;
      root_phase  <= '0;
      root_flags  <= '0;
      held_flags  <= '0;
      mask_byte   <= '0;
    end else begin
      value_valid <= state == SEARCH;
      value_last  <= state == SEARCH && search_cycle == 11'(SEARCH_CYCLES - 1);
      value_phase <= search_cycle[1:0];
      root_valid  <= value_valid;
      root_phase  <= value_phase;
      root_flags  <= value_zero;

      if (root_valid) begin
        held_flags <= root_flags;
        if (root_phase != 2'd0)
          mask_byte <= mask_byte + 11'd1;
      end else begin
        mask_byte <= '0;
      end
    end
  end

  // Sequence the sector
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= IDLE;
      search_cycle      <= '0;
      degree            <= '0;
      error_count       <= '0;
      drain_cycle       <= '0;
      bank              <= 1'b0;
      out_bank          <= 1'b0;
      out_correct       <= 1'b0;
      out_uncorrectable <= 1'b0;
      out_error_count   <= '0;
      out_tag           <= '0;
      out_slot          <= '0;
    end else begin
      if (root_valid)
        error_count <= error_count + 6'(root_count);

      case (state)
        IDLE:
          if (in_valid) begin
            degree       <= in_degree;
            out_tag      <= in_tag;
            out_slot     <= in_slot;
            out_bank     <= bank;
            search_cycle <= '0;
            error_count  <= '0;
            if (in_skip) begin
              out_correct       <= 1'b0;
              out_uncorrectable <= 1'b0;
              out_error_count   <= '0;
              state             <= DONE;
            end else begin
              state <= SEARCH;
            end
          end

        SEARCH: begin
          search_cycle <= search_cycle + 11'd1;
          drain_cycle  <= '0;
          if (search_cycle == 11'(SEARCH_CYCLES - 1))
            state <= DRAIN;
        end

        // Wait for the last root count, then compare it with the degree
        DRAIN: begin
          drain_cycle <= drain_cycle + 2'd1;
          if (drain_cycle == 2'd2) begin
            out_correct       <= error_count == 6'(degree);
            out_uncorrectable <= error_count != 6'(degree);
            out_error_count   <= error_count == 6'(degree) ? error_count : '0;
            state             <= DONE;
          end
        end

        DONE:
          if (out_ready) begin
            bank  <= !bank;
            state <= IDLE;
          end

        default:
          state <= IDLE;
      endcase
    end
  end

endmodule
