// ============================================================================
// cpr_loop_quadrant.sv
// Quadrant of a reduced pilot correlation
// ============================================================================

module cpr_loop_quadrant
  import cpr_pkg::*;
(
  input  logic [CORR_SUM_WIDTH-1:0] corr_i,
  input  logic [CORR_SUM_WIDTH-1:0] corr_q,
  output logic [QUAD_WIDTH-1:0]     quadrant
);

  logic [CORR_SUM_WIDTH:0] magnitude_i;
  logic [CORR_SUM_WIDTH:0] magnitude_q;
  logic                    negative_i;
  logic                    positive_q;

  assign negative_i  = corr_i[CORR_SUM_WIDTH-1];
  assign positive_q  = ~corr_q[CORR_SUM_WIDTH-1] & (corr_q != '0);
  assign magnitude_i = corr_i[CORR_SUM_WIDTH-1] ? -{1'b1, corr_i} : {1'b0, corr_i};
  assign magnitude_q = corr_q[CORR_SUM_WIDTH-1] ? -{1'b1, corr_q} : {1'b0, corr_q};

  always_comb begin
    if (magnitude_i >= magnitude_q) begin
      quadrant = negative_i ? 2'd2 : 2'd0;
    end else begin
      quadrant = positive_q ? 2'd1 : 2'd3;
    end
  end

endmodule
