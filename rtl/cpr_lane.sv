// ============================================================================
// cpr_lane.sv
// One lane from tap copies to gradient products
// ============================================================================

module cpr_lane
  import cpr_pkg::*;
#(
  localparam int REF_WIDTH     = 4,
  localparam int SIGN_WIDTH    = 2,
  localparam int PRODUCT_WIDTH = 20,
  localparam int LANE_PE_WIDTH = 16
) (
  input  logic                         clk,
  input  logic [TAP_BUS_WIDTH-1:0]     tap_h,
  input  logic [TRIG_WIDTH-1:0]        tap_cos,
  input  logic [TRIG_WIDTH-1:0]        tap_sin,
  input  logic [1:0][SYMBOL_WIDTH-1:0] sample,
  input  logic                         modulation,
  input  logic                         active,
  input  logic                         pilot,
  input  logic                         gradient_enable,
  input  logic [3:0]                   pilot_symbol,
  output logic [SYMBOL_WIDTH-1:0]      soft_symbol,
  output logic                         clip,
  output logic [16*PRODUCT_WIDTH-1:0]  product,
  output logic [LANE_PE_WIDTH-1:0]     phase_error,
  output logic [CORR_BUS_WIDTH-1:0]    correlation
);

  // Tap fan-out, cycle 13
  logic [TAP_BUS_WIDTH-1:0] tap_h_q;
  logic [TRIG_WIDTH-1:0]    tap_cos_q;
  logic [TRIG_WIDTH-1:0]    tap_sin_q;

  always_ff @(posedge clk) begin
    tap_h_q   <= tap_h;
    tap_cos_q <= tap_cos;
    tap_sin_q <= tap_sin;
  end

  // Butterfly in cycles 0 and 1, de-rotation in cycles 1 and 2
  logic [4*Y_WIDTH-1:0]       butterfly_y;
  logic [1:0][4*XR_WIDTH-1:0] xr_gated;

  cpr_lane_butterfly u_butterfly (
    .clk    (clk),
    .tap_h  (tap_h_q),
    .sample (sample),
    .y      (butterfly_y)
  );

  cpr_lane_derotate u_derotate (
    .clk             (clk),
    .tap_cos         (tap_cos_q),
    .tap_sin         (tap_sin_q),
    .sample          (sample[0]),
    .gradient_enable (gradient_enable),
    .xr              (xr_gated)
  );

  // Slicer, cycle 2
  logic [1:0][4*ERROR_WIDTH-1:0] error;
  logic [4*Y_WIDTH-1:0]          y_gated;
  logic [4*REF_WIDTH-1:0]        decision;
  logic [4*SIGN_WIDTH-1:0]       pilot_sign;

  cpr_lane_slicer u_slicer (
    .clk             (clk),
    .y               (butterfly_y),
    .modulation      (modulation),
    .active          (active),
    .pilot           (pilot),
    .gradient_enable (gradient_enable),
    .pilot_symbol    (pilot_symbol),
    .soft_symbol     (soft_symbol),
    .clip            (clip),
    .error           (error),
    .y_gated         (y_gated),
    .decision        (decision),
    .pilot_sign      (pilot_sign)
  );

  // Products, cycle 3
  cpr_lane_gradient u_gradient (
    .clk         (clk),
    .error       (error),
    .xr          (xr_gated),
    .y           (y_gated),
    .decision    (decision),
    .pilot_sign  (pilot_sign),
    .product     (product),
    .phase_error (phase_error),
    .correlation (correlation)
  );

endmodule
