// ============================================================================
// cpr_lane_slicer.sv
// Decision, error and soft symbol of one lane
// ============================================================================

module cpr_lane_slicer
  import cpr_pkg::*;
#(
  localparam int REF_WIDTH  = 4,
  localparam int SIGN_WIDTH = 2
) (
  input  logic                         clk,
  input  logic [4*Y_WIDTH-1:0]         y,
  input  logic                         modulation,
  input  logic                         active,
  input  logic                         pilot,
  input  logic                         gradient_enable,
  input  logic [3:0]                   pilot_symbol,
  output logic [SYMBOL_WIDTH-1:0]      soft_symbol,
  output logic                         clip,
  output logic [1:0][4*ERROR_WIDTH-1:0] error,
  output logic [4*Y_WIDTH-1:0]         y_gated,
  output logic [4*REF_WIDTH-1:0]       decision,
  output logic [4*SIGN_WIDTH-1:0]      pilot_sign
);

  logic phase_enable;

  assign phase_enable = active & ~pilot;

  // Decision per component, in units of 16
  logic signed [Y_WIDTH-1:0]     value    [4];
  logic signed [Y_WIDTH-6:0]     coarse64 [4];
  logic signed [Y_WIDTH-7:0]     coarse16 [4];
  logic signed [REF_WIDTH-1:0]   level    [4];
  logic signed [ERROR_WIDTH-1:0] residual [4];
  logic [SOFT_WIDTH-1:0]         limited  [4];
  logic [3:0]                    clipped;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      value[k]    = y[k*Y_WIDTH +: Y_WIDTH];
      coarse64[k] = value[k][Y_WIDTH-1:5];
      coarse16[k] = value[k][Y_WIDTH-1:6];

      if (pilot) begin
        level[k] = pilot_symbol[k] ? -REF_WIDTH'(4) : REF_WIDTH'(4);
      end else if (modulation) begin
        if (coarse64[k] >= 3) begin
          level[k] = REF_WIDTH'(7);
        end else if (coarse64[k] < -3) begin
          level[k] = -REF_WIDTH'(7);
        end else begin
          level[k] = {value[k][7:5], 1'b1};
        end
      end else begin
        if (coarse16[k] >= 1) begin
          level[k] = REF_WIDTH'(6);
        end else if (coarse16[k] < -1) begin
          level[k] = -REF_WIDTH'(6);
        end else begin
          level[k] = {value[k][6], value[k][6], 2'b10};
        end
      end

      residual[k] = value[k] - ERROR_WIDTH'(level[k] * 16);

      if (value[k][Y_WIDTH-1:SOFT_WIDTH-1] == '0 || value[k][Y_WIDTH-1:SOFT_WIDTH-1] == '1) begin
        limited[k] = value[k][SOFT_WIDTH-1:0];
        clipped[k] = 1'b0;
      end else begin
        limited[k] = {value[k][Y_WIDTH-1], {(SOFT_WIDTH-1){~value[k][Y_WIDTH-1]}}};
        clipped[k] = 1'b1;
      end
    end
  end

  // Lane results, cycle 2. The error is held twice to halve the load of
  // each bit on the gradient products.
  logic [SYMBOL_WIDTH-1:0]     soft_q;
  logic                        clip_q;
  logic [1:0][4*ERROR_WIDTH-1:0] error_q;
  logic [4*Y_WIDTH-1:0]        y_q;
  logic [4*REF_WIDTH-1:0]      decision_q;
  logic [4*SIGN_WIDTH-1:0]     sign_q;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      soft_q[k*SOFT_WIDTH +: SOFT_WIDTH]    <= limited[k];
      error_q[0][k*ERROR_WIDTH +: ERROR_WIDTH] <= gradient_enable ? residual[k] : '0;
      error_q[1][k*ERROR_WIDTH +: ERROR_WIDTH] <= gradient_enable ? residual[k] : '0;
      decision_q[k*REF_WIDTH +: REF_WIDTH]  <= phase_enable ? level[k] : '0;
      sign_q[k*SIGN_WIDTH +: SIGN_WIDTH]    <= (active & pilot) ? {pilot_symbol[k], 1'b1} : '0;
    end
    clip_q  <= active ? |clipped : 1'b0;
    y_q     <= active ? y : '0;
  end

  assign soft_symbol = soft_q;
  assign clip       = clip_q;
  assign error      = error_q;
  assign y_gated    = y_q;
  assign decision   = decision_q;
  assign pilot_sign = sign_q;

endmodule
