// ============================================================================
// cpr_lane_gradient.sv
// Gradient, phase-error and correlation products of one lane
// ============================================================================

module cpr_lane_gradient
  import cpr_pkg::*;
#(
  localparam int REF_WIDTH      = 4,
  localparam int SIGN_WIDTH     = 2,
  localparam int PRODUCT_WIDTH  = 20,
  localparam int LANE_PE_WIDTH  = 16
) (
  input  logic                              clk,
  input  logic [1:0][4*ERROR_WIDTH-1:0]     error,
  input  logic [1:0][4*XR_WIDTH-1:0]        xr,
  input  logic [4*Y_WIDTH-1:0]              y,
  input  logic [4*REF_WIDTH-1:0]            decision,
  input  logic [4*SIGN_WIDTH-1:0]           pilot_sign,
  output logic [16*PRODUCT_WIDTH-1:0]       product,
  output logic [LANE_PE_WIDTH-1:0]          phase_error,
  output logic [CORR_BUS_WIDTH-1:0]         correlation
);

  // Operands
  logic signed [ERROR_WIDTH-1:0] e_v  [2][4];
  logic signed [XR_WIDTH-1:0]    xr_v [2][4];
  logic signed [Y_WIDTH-1:0]     y_v  [4];
  logic signed [REF_WIDTH-1:0]   d_v  [4];
  logic signed [SIGN_WIDTH-1:0]  s_v  [4];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int copy = 0; copy < 2; copy++) begin
        e_v[copy][k]  = error[copy][k*ERROR_WIDTH +: ERROR_WIDTH];
        xr_v[copy][k] = xr[copy][k*XR_WIDTH +: XR_WIDTH];
      end
      y_v[k]  = y[k*Y_WIDTH +: Y_WIDTH];
      d_v[k]  = decision[k*REF_WIDTH +: REF_WIDTH];
      s_v[k]  = pilot_sign[k*SIGN_WIDTH +: SIGN_WIDTH];
    end
  end

  // Error times de-rotated sample, every component pair. The slicer bounds
  // the error to 624, so each product fits the product width. Each copy of
  // an operand feeds two of the products.
  logic signed [PRODUCT_WIDTH-1:0] gradient [16];

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        gradient[4*a+b] = e_v[b/2][a] * xr_v[a/2][b];
      end
    end
  end

  // Phase error and pilot correlation
  logic signed [LANE_PE_WIDTH-1:0] pe_sum;
  logic signed [CORR_WIDTH-1:0]    corr_sum [4];

  assign pe_sum = y_v[1] * d_v[0] - y_v[0] * d_v[1] + y_v[3] * d_v[2] - y_v[2] * d_v[3];

  assign corr_sum[0] = y_v[0] * s_v[0] + y_v[1] * s_v[1];
  assign corr_sum[1] = y_v[1] * s_v[0] - y_v[0] * s_v[1];
  assign corr_sum[2] = y_v[2] * s_v[2] + y_v[3] * s_v[3];
  assign corr_sum[3] = y_v[3] * s_v[2] - y_v[2] * s_v[3];

  // Lane products, cycle 3
  logic [16*PRODUCT_WIDTH-1:0] product_q;
  logic [LANE_PE_WIDTH-1:0]    pe_q;
  logic [CORR_BUS_WIDTH-1:0]   corr_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      product_q[j*PRODUCT_WIDTH +: PRODUCT_WIDTH] <= gradient[j];
    end
    for (int c = 0; c < 4; c++) begin
      corr_q[c*CORR_WIDTH +: CORR_WIDTH] <= corr_sum[c];
    end
    pe_q <= pe_sum;
  end

  assign product     = product_q;
  assign phase_error = pe_q;
  assign correlation = corr_q;

endmodule
