// ============================================================================
// cpr_lane_derotate.sv
// Sample de-rotation by the group phase
// ============================================================================

module cpr_lane_derotate
  import cpr_pkg::*;
(
  input  logic                         clk,
  input  logic [TRIG_WIDTH-1:0]        tap_cos,
  input  logic [TRIG_WIDTH-1:0]        tap_sin,
  input  logic [SYMBOL_WIDTH-1:0]      sample,
  input  logic                         gradient_enable,
  output logic [1:0][4*XR_WIDTH-1:0]   xr
);

  localparam int PRODUCT_WIDTH = 18;
  localparam int SUM_WIDTH     = 19;
  localparam int ROUND_SHIFT   = 8;

  // Operands held one cycle, so the products do not load the sample
  // register that the butterfly multiplies in cycle 0
  logic [TRIG_WIDTH-1:0]   cos_q;
  logic [TRIG_WIDTH-1:0]   sin_q;
  logic [SYMBOL_WIDTH-1:0] sample_q;

  always_ff @(posedge clk) begin
    cos_q    <= tap_cos;
    sin_q    <= tap_sin;
    sample_q <= sample;
  end

  logic signed [TRIG_WIDTH-1:0]   c;
  logic signed [TRIG_WIDTH-1:0]   s;
  logic signed [SAMPLE_WIDTH-1:0] pol_x_i;
  logic signed [SAMPLE_WIDTH-1:0] pol_x_q;
  logic signed [SAMPLE_WIDTH-1:0] pol_y_i;
  logic signed [SAMPLE_WIDTH-1:0] pol_y_q;

  assign c       = cos_q;
  assign s       = sin_q;
  assign pol_x_i = sample_q[0*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign pol_x_q = sample_q[1*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign pol_y_i = sample_q[2*SAMPLE_WIDTH +: SAMPLE_WIDTH];
  assign pol_y_q = sample_q[3*SAMPLE_WIDTH +: SAMPLE_WIDTH];

  // Products, cycle 1
  logic signed [PRODUCT_WIDTH-1:0] product [8];

  assign product[0] = pol_x_i * c;
  assign product[1] = pol_x_q * s;
  assign product[2] = pol_x_q * c;
  assign product[3] = pol_x_i * s;
  assign product[4] = pol_y_i * c;
  assign product[5] = pol_y_q * s;
  assign product[6] = pol_y_q * c;
  assign product[7] = pol_y_i * s;

  logic signed [PRODUCT_WIDTH-1:0] product_q [8];

  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      product_q[j] <= product[j];
    end
  end

  // Sums with the rounding constant, cycle 2
  logic signed [SUM_WIDTH-1:0] sum [4];

  assign sum[0] = SUM_WIDTH'(product_q[0]) + SUM_WIDTH'(product_q[1]) + SUM_WIDTH'(128);
  assign sum[1] = SUM_WIDTH'(product_q[2]) - SUM_WIDTH'(product_q[3]) + SUM_WIDTH'(128);
  assign sum[2] = SUM_WIDTH'(product_q[4]) + SUM_WIDTH'(product_q[5]) + SUM_WIDTH'(128);
  assign sum[3] = SUM_WIDTH'(product_q[6]) - SUM_WIDTH'(product_q[7]) + SUM_WIDTH'(128);

  // The rounded value always fits, so no saturation follows. Two equal
  // copies halve the load of each bit on the gradient products.
  logic [1:0][4*XR_WIDTH-1:0] xr_q;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < 2; copy++) begin
      for (int k = 0; k < 4; k++) begin
        xr_q[copy][k*XR_WIDTH +: XR_WIDTH] <= gradient_enable ? sum[k][ROUND_SHIFT +: XR_WIDTH] : '0;
      end
    end
  end

  assign xr = xr_q;

endmodule
