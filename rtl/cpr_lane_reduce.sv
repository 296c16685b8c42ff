// ============================================================================
// cpr_lane_reduce.sv
// Group sums of phase error, correlation and gradients
// ============================================================================

module cpr_lane_reduce
  import cpr_pkg::*;
#(
  localparam int PRODUCT_WIDTH = 20,
  localparam int LANE_PE_WIDTH = 16
) (
  input  logic                                clk,
  input  logic [LANES*16*PRODUCT_WIDTH-1:0]   product,
  input  logic [LANES*LANE_PE_WIDTH-1:0]      phase_error,
  input  logic [LANES*CORR_BUS_WIDTH-1:0]     correlation,
  output logic [PE_WIDTH-1:0]                 grad_pe,
  output logic [CORR_BUS_WIDTH-1:0]           grad_corr,
  output logic [GRAD_BUS_WIDTH-1:0]           grad_g
);

  // Lane operands
  logic signed [PRODUCT_WIDTH-1:0] p_v  [LANES][4][4];
  logic signed [LANE_PE_WIDTH-1:0] pe_v [LANES];
  logic signed [CORR_WIDTH-1:0]    c_v  [LANES][4];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          p_v[l][a][b] = product[(16*l+4*a+b)*PRODUCT_WIDTH +: PRODUCT_WIDTH];
        end
        c_v[l][a] = correlation[(4*l+a)*CORR_WIDTH +: CORR_WIDTH];
      end
      pe_v[l] = phase_error[l*LANE_PE_WIDTH +: LANE_PE_WIDTH];
    end
  end

  // Sums over the lanes, cycle 4
  logic signed [GRAD_WIDTH-1:0] grad_sum [8];
  logic signed [PE_WIDTH-1:0]   pe_sum;
  logic signed [CORR_WIDTH-1:0] corr_sum [4];

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      grad_sum[g] = '0;
    end
    for (int c = 0; c < 4; c++) begin
      corr_sum[c] = '0;
    end
    pe_sum = '0;
    for (int l = 0; l < LANES; l++) begin
      for (int a = 0; a < 2; a++) begin
        for (int b = 0; b < 2; b++) begin
          grad_sum[4*a+2*b]   = grad_sum[4*a+2*b] + GRAD_WIDTH'(p_v[l][2*a][2*b]) + GRAD_WIDTH'(p_v[l][2*a+1][2*b+1]);
          grad_sum[4*a+2*b+1] = grad_sum[4*a+2*b+1] + GRAD_WIDTH'(p_v[l][2*a+1][2*b]) - GRAD_WIDTH'(p_v[l][2*a][2*b+1]);
        end
      end
      for (int c = 0; c < 4; c++) begin
        corr_sum[c] = corr_sum[c] + c_v[l][c];
      end
      pe_sum = pe_sum + PE_WIDTH'(pe_v[l]);
    end
  end

  // Port registers
  logic [PE_WIDTH-1:0]       grad_pe_q;
  logic [CORR_BUS_WIDTH-1:0] grad_corr_q;
  logic [GRAD_BUS_WIDTH-1:0] grad_g_q;

  always_ff @(posedge clk) begin
    grad_pe_q <= pe_sum <<< 4;
    for (int c = 0; c < 4; c++) begin
      grad_corr_q[c*CORR_WIDTH +: CORR_WIDTH] <= corr_sum[c];
    end
    for (int g = 0; g < 8; g++) begin
      grad_g_q[g*GRAD_WIDTH +: GRAD_WIDTH] <= grad_sum[g];
    end
  end

  assign grad_pe   = grad_pe_q;
  assign grad_corr = grad_corr_q;
  assign grad_g    = grad_g_q;

endmodule
