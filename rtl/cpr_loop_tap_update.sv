// ============================================================================
// cpr_loop_tap_update.sv
// LMS tap state and update
// ============================================================================

module cpr_loop_tap_update
  import cpr_pkg::*;
#(
  localparam int DELTA_WIDTH = GRAD_SUM_WIDTH + 1,
  localparam int TAPS_WIDTH  = 8 * STATE_TAP_WIDTH
) (
  input  logic                        clk,

  input  logic                        load,
  input  logic                        load_state_valid,
  input  logic [TAPS_WIDTH-1:0]       load_taps,
  input  logic                        update,
  input  logic                        lms_en,

  input  logic [8*DELTA_WIDTH-1:0]    delta,
  input  logic                        discard,

  output logic [TAPS_WIDTH-1:0]       taps
);

  localparam logic signed [STATE_TAP_WIDTH:0] TAP_MAX = (STATE_TAP_WIDTH+1)'(2**(STATE_TAP_WIDTH-1) - 1);
  localparam logic signed [STATE_TAP_WIDTH:0] TAP_MIN = -(STATE_TAP_WIDTH+1)'(2**(STATE_TAP_WIDTH-1));

  // Identity: hxx = hyy = 1.0, hxy = hyx = 0
  localparam logic [TAPS_WIDTH-1:0] IDENTITY = {16'd0, 16'd16384, 16'd0, 16'd0,
                                                16'd0, 16'd0,     16'd0, 16'd16384};

  logic [TAPS_WIDTH-1:0]           taps_q;
  logic [TAPS_WIDTH-1:0]           taps_step;
  logic signed [DELTA_WIDTH:0]     difference [8];
  logic                            step;

  // h - mu * grad, saturated to 16 bits
  always_comb begin
    for (int part = 0; part < 8; part++) begin
      difference[part] = (DELTA_WIDTH+1)'($signed(taps_q[part*STATE_TAP_WIDTH +: STATE_TAP_WIDTH]))
                        - (DELTA_WIDTH+1)'($signed(delta[part*DELTA_WIDTH +: DELTA_WIDTH]));
      if (difference[part] > (DELTA_WIDTH+1)'(TAP_MAX)) begin
        taps_step[part*STATE_TAP_WIDTH +: STATE_TAP_WIDTH] = TAP_MAX[STATE_TAP_WIDTH-1:0];
      end else if (difference[part] < (DELTA_WIDTH+1)'(TAP_MIN)) begin
        taps_step[part*STATE_TAP_WIDTH +: STATE_TAP_WIDTH] = TAP_MIN[STATE_TAP_WIDTH-1:0];
      end else begin
        taps_step[part*STATE_TAP_WIDTH +: STATE_TAP_WIDTH] = difference[part][STATE_TAP_WIDTH-1:0];
      end
    end
  end

  assign step = update & lms_en & ~discard;

  always_ff @(posedge clk) begin
    if (load) begin
      taps_q <= load_state_valid ? load_taps : IDENTITY;
    end else if (step) begin
      taps_q <= taps_step;
    end
  end

  assign taps = taps_q;

endmodule
