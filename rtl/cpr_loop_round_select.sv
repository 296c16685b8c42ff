// ============================================================================
// cpr_loop_round_select.sv
// Rounding constant pair of one gain shift
// ============================================================================

module cpr_loop_round_select #(
  localparam int ROUND_WIDTH = 15
) (
  input  logic [3:0]             shift,
  output logic [ROUND_WIDTH-1:0] round_positive,
  output logic [ROUND_WIDTH-1:0] round_negative
);

  // Round to nearest, ties away from zero: 2^(s-1) above zero and
  // 2^(s-1) - 1 below, both zero for a shift of zero.
  logic [ROUND_WIDTH-1:0] half;

  assign half           = (shift == 4'd0) ? '0 : ROUND_WIDTH'(1) << (shift - 4'd1);
  assign round_positive = half;
  assign round_negative = (shift == 4'd0) ? '0 : half - ROUND_WIDTH'(1);

endmodule
