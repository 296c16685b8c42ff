// ============================================================================
// cpr_loop_sincos.sv
// Cosine and sine of a ten-bit phase index
// ============================================================================

module cpr_loop_sincos (
  input  logic [9:0] phase,
  output logic [9:0] cosine,
  output logic [9:0] sine
);

  logic [8:0] forward;
  logic [8:0] mirror;
  logic [9:0] forward_positive;
  logic [9:0] forward_negative;
  logic [9:0] mirror_positive;
  logic [9:0] mirror_negative;

  cpr_sincos_table u_table (
    .index   (phase[7:0]),
    .forward (forward),
    .mirror  (mirror)
  );

  // Both signs are formed from the index alone, so the quarter of the phase
  // only selects among four table outputs.
  assign forward_positive = {1'b0, forward};
  assign forward_negative = -{1'b0, forward};
  assign mirror_positive  = {1'b0, mirror};
  assign mirror_negative  = -{1'b0, mirror};

  always_comb begin
    case (phase[9:8])
      2'd0: begin
        sine   = forward_positive;
        cosine = mirror_positive;
      end
      2'd1: begin
        sine   = mirror_positive;
        cosine = forward_negative;
      end
      2'd2: begin
        sine   = forward_negative;
        cosine = mirror_negative;
      end
      default: begin
        sine   = mirror_negative;
        cosine = forward_positive;
      end
    endcase
  end

endmodule
