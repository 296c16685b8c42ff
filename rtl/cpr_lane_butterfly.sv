// ============================================================================
// cpr_lane_butterfly.sv
// Two-by-two complex tap butterfly of one lane
// ============================================================================

module cpr_lane_butterfly
  import cpr_pkg::*;
(
  input  logic                         clk,
  input  logic [TAP_BUS_WIDTH-1:0]     tap_h,
  input  logic [1:0][SYMBOL_WIDTH-1:0] sample,
  output logic [4*Y_WIDTH-1:0]         y
);

  localparam int PRODUCT_WIDTH = 20;
  localparam int SUM_WIDTH     = 22;
  localparam int ROUND_SHIFT   = 10;
  localparam int WIDE_WIDTH    = SUM_WIDTH - ROUND_SHIFT;

  // Operands
  logic signed [TAP_WIDTH-1:0]    hxx_i;
  logic signed [TAP_WIDTH-1:0]    hxx_q;
  logic signed [TAP_WIDTH-1:0]    hxy_i;
  logic signed [TAP_WIDTH-1:0]    hxy_q;
  logic signed [TAP_WIDTH-1:0]    hyx_i;
  logic signed [TAP_WIDTH-1:0]    hyx_q;
  logic signed [TAP_WIDTH-1:0]    hyy_i;
  logic signed [TAP_WIDTH-1:0]    hyy_q;
  logic signed [SAMPLE_WIDTH-1:0] pol_x_i [2];
  logic signed [SAMPLE_WIDTH-1:0] pol_x_q [2];
  logic signed [SAMPLE_WIDTH-1:0] pol_y_i [2];
  logic signed [SAMPLE_WIDTH-1:0] pol_y_q [2];

  assign hxx_i = tap_h[0*TAP_WIDTH +: TAP_WIDTH];
  assign hxx_q = tap_h[1*TAP_WIDTH +: TAP_WIDTH];
  assign hxy_i = tap_h[2*TAP_WIDTH +: TAP_WIDTH];
  assign hxy_q = tap_h[3*TAP_WIDTH +: TAP_WIDTH];
  assign hyx_i = tap_h[4*TAP_WIDTH +: TAP_WIDTH];
  assign hyx_q = tap_h[5*TAP_WIDTH +: TAP_WIDTH];
  assign hyy_i = tap_h[6*TAP_WIDTH +: TAP_WIDTH];
  assign hyy_q = tap_h[7*TAP_WIDTH +: TAP_WIDTH];

  // Copy 0 of the sample feeds the X outputs, copy 1 the Y outputs
  always_comb begin
    for (int copy = 0; copy < 2; copy++) begin
      pol_x_i[copy] = sample[copy][0*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      pol_x_q[copy] = sample[copy][1*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      pol_y_i[copy] = sample[copy][2*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      pol_y_q[copy] = sample[copy][3*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  // Products, cycle 0
  logic signed [PRODUCT_WIDTH-1:0] product [16];

  assign product[0]  = hxx_i * pol_x_i[0];
  assign product[1]  = hxx_q * pol_x_q[0];
  assign product[2]  = hxy_i * pol_y_i[0];
  assign product[3]  = hxy_q * pol_y_q[0];
  assign product[4]  = hxx_i * pol_x_q[0];
  assign product[5]  = hxx_q * pol_x_i[0];
  assign product[6]  = hxy_i * pol_y_q[0];
  assign product[7]  = hxy_q * pol_y_i[0];
  assign product[8]  = hyx_i * pol_x_i[1];
  assign product[9]  = hyx_q * pol_x_q[1];
  assign product[10] = hyy_i * pol_y_i[1];
  assign product[11] = hyy_q * pol_y_q[1];
  assign product[12] = hyx_i * pol_x_q[1];
  assign product[13] = hyx_q * pol_x_i[1];
  assign product[14] = hyy_i * pol_y_q[1];
  assign product[15] = hyy_q * pol_y_i[1];

  logic signed [PRODUCT_WIDTH-1:0] product_q [16];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      product_q[j] <= product[j];
    end
  end

  // Sums with the rounding constant, cycle 1
  logic signed [SUM_WIDTH-1:0] sum     [4];
  logic [WIDE_WIDTH-1:0]       rounded [4];

  assign sum[0] = SUM_WIDTH'(product_q[0]) - SUM_WIDTH'(product_q[1]) + SUM_WIDTH'(product_q[2]) - SUM_WIDTH'(product_q[3]) + SUM_WIDTH'(512);
  assign sum[1] = SUM_WIDTH'(product_q[4]) + SUM_WIDTH'(product_q[5]) + SUM_WIDTH'(product_q[6]) + SUM_WIDTH'(product_q[7]) + SUM_WIDTH'(512);
  assign sum[2] = SUM_WIDTH'(product_q[8]) - SUM_WIDTH'(product_q[9]) + SUM_WIDTH'(product_q[10]) - SUM_WIDTH'(product_q[11]) + SUM_WIDTH'(512);
  assign sum[3] = SUM_WIDTH'(product_q[12]) + SUM_WIDTH'(product_q[13]) + SUM_WIDTH'(product_q[14]) + SUM_WIDTH'(product_q[15]) + SUM_WIDTH'(512);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      rounded[k] = sum[k][SUM_WIDTH-1:ROUND_SHIFT];
    end
  end

  // Saturation to the output width
  logic [4*Y_WIDTH-1:0] y_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rounded[k][WIDE_WIDTH-1:Y_WIDTH-1] == '0 || rounded[k][WIDE_WIDTH-1:Y_WIDTH-1] == '1) begin
        y_q[k*Y_WIDTH +: Y_WIDTH] <= rounded[k][Y_WIDTH-1:0];
      end else begin
        y_q[k*Y_WIDTH +: Y_WIDTH] <= {rounded[k][WIDE_WIDTH-1], {(Y_WIDTH-1){~rounded[k][WIDE_WIDTH-1]}}};
      end
    end
  end

  assign y = y_q;

endmodule
