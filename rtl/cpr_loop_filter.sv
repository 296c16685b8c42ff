// ============================================================================
// cpr_loop_filter.sv
// Loop filter terms, quadrant decisions and LMS step
// ============================================================================

module cpr_loop_filter
  import cpr_pkg::*;
#(
  localparam int TERM_WIDTH  = PE_SUM_WIDTH + 1,
  localparam int DELTA_WIDTH = GRAD_SUM_WIDTH + 1,
  localparam int ROUND_WIDTH = 15
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // Reduced beat, cycle 7
  input  logic [PE_SUM_WIDTH-1:0]      pe_sum,
  input  logic [4*CORR_SUM_WIDTH-1:0]  corr_sum,
  input  logic [8*GRAD_SUM_WIDTH-1:0]  grad_sum,
  input  logic [QUAD_WIDTH-1:0]        quad,
  input  logic                         valid,
  input  logic                         pilot,
  input  logic                         last,

  // Burst configuration
  input  logic [3:0]                   shift_p,
  input  logic [3:0]                   shift_i,
  input  logic [ROUND_WIDTH-1:0]       round_p_positive,
  input  logic [ROUND_WIDTH-1:0]       round_p_negative,
  input  logic [ROUND_WIDTH-1:0]       round_i_positive,
  input  logic [ROUND_WIDTH-1:0]       round_i_negative,
  input  logic [3:0]                   mu_pilot,
  input  logic [3:0]                   mu_decision,
  input  logic [ROUND_WIDTH-1:0]       round_mu_pilot,
  input  logic [ROUND_WIDTH-1:0]       round_mu_decision,

  // Update terms, cycle 8
  output logic [TERM_WIDTH-1:0]        p_term,
  output logic [TERM_WIDTH-1:0]        i_term,
  output logic [8*DELTA_WIDTH-1:0]     delta,
  output logic                         pilot_beat,
  output logic                         agree,
  output logic [QUAD_WIDTH-1:0]        turn,
  output logic                         discard,
  output logic                         last_beat
);

  // ==========================================================================
  // Proportional and integral terms
  // ==========================================================================

  // The rounding constant is picked by the sign of the sum only; the pair
  // itself was derived when the burst was loaded.
  logic                          pe_negative;
  logic signed [TERM_WIDTH-1:0]  pe_wide;
  logic signed [TERM_WIDTH-1:0]  p_rounded;
  logic signed [TERM_WIDTH-1:0]  i_rounded;
  logic signed [TERM_WIDTH-1:0]  p_shifted;
  logic signed [TERM_WIDTH-1:0]  i_shifted;

  assign pe_negative = pe_sum[PE_SUM_WIDTH-1];
  assign pe_wide     = TERM_WIDTH'($signed(pe_sum));
  assign p_rounded   = pe_wide + TERM_WIDTH'(pe_negative ? round_p_negative : round_p_positive);
  assign i_rounded   = pe_wide + TERM_WIDTH'(pe_negative ? round_i_negative : round_i_positive);
  assign p_shifted   = p_rounded >>> shift_p;
  assign i_shifted   = i_rounded >>> shift_i;

  // ==========================================================================
  // LMS step
  // ==========================================================================

  logic [3:0]                    mu;
  logic [ROUND_WIDTH-1:0]        round_mu;
  logic signed [DELTA_WIDTH-1:0] grad_rounded [8];
  logic signed [DELTA_WIDTH-1:0] grad_shifted [8];

  assign mu       = pilot ? mu_pilot : mu_decision;
  assign round_mu = pilot ? round_mu_pilot : round_mu_decision;

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      grad_rounded[part] = DELTA_WIDTH'($signed(grad_sum[part*GRAD_SUM_WIDTH +: GRAD_SUM_WIDTH]))
                         + DELTA_WIDTH'(round_mu);
      grad_shifted[part] = grad_rounded[part] >>> mu;
    end
  end

  // ==========================================================================
  // Quadrant decisions
  // ==========================================================================

  logic [QUAD_WIDTH-1:0] quadrant_x;
  logic [QUAD_WIDTH-1:0] quadrant_y;
  logic [QUAD_WIDTH-1:0] turn_x;
  logic [QUAD_WIDTH-1:0] turn_y;

  cpr_loop_quadrant u_quadrant_x (
    .corr_i   (corr_sum[0*CORR_SUM_WIDTH +: CORR_SUM_WIDTH]),
    .corr_q   (corr_sum[1*CORR_SUM_WIDTH +: CORR_SUM_WIDTH]),
    .quadrant (quadrant_x)
  );

  cpr_loop_quadrant u_quadrant_y (
    .corr_i   (corr_sum[2*CORR_SUM_WIDTH +: CORR_SUM_WIDTH]),
    .corr_q   (corr_sum[3*CORR_SUM_WIDTH +: CORR_SUM_WIDTH]),
    .quadrant (quadrant_y)
  );

  // Quadrants against the phase of the tap set the beat used
  assign turn_x = quadrant_x + quad;
  assign turn_y = quadrant_y + quad;

  // ==========================================================================
  // Term registers, cycle 8
  // ==========================================================================

  logic [TERM_WIDTH-1:0]    p_term_8_q;
  logic [TERM_WIDTH-1:0]    i_term_8_q;
  logic [8*DELTA_WIDTH-1:0] delta_8_q;
  logic [QUAD_WIDTH-1:0]    turn_8_q;
  logic                     pilot_8_q;
  logic                     agree_8_q;
  logic                     discard_8_q;
  logic                     last_8_q;

  // Idle beats give zero terms under any configuration, so the terms are
  // forced to zero there; the configuration of the next burst is not loaded
  // yet when its first idle beats pass.
  always_ff @(posedge clk) begin
    p_term_8_q <= valid ? p_shifted : '0;
    i_term_8_q <= valid ? i_shifted : '0;
    for (int part = 0; part < 8; part++) begin
      delta_8_q[part*DELTA_WIDTH +: DELTA_WIDTH] <= valid ? grad_shifted[part] : '0;
    end
    turn_8_q <= turn_x;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pilot_8_q   <= 1'b0;
      agree_8_q   <= 1'b0;
      discard_8_q <= 1'b0;
      last_8_q    <= 1'b0;
    end else begin
      pilot_8_q   <= pilot;
      agree_8_q   <= pilot & (turn_x == turn_y);
      discard_8_q <= pilot & (quadrant_x == quadrant_y) & (quadrant_x != 2'd0);
      last_8_q    <= last;
    end
  end

  assign p_term     = p_term_8_q;
  assign i_term     = i_term_8_q;
  assign delta      = delta_8_q;
  assign turn       = turn_8_q;
  assign pilot_beat = pilot_8_q;
  assign agree      = agree_8_q;
  assign discard    = discard_8_q;
  assign last_beat  = last_8_q;

endmodule
