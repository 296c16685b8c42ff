// ============================================================================
// cpr_loop_config.sv
// Burst configuration taken from the descriptor at load
// ============================================================================

module cpr_loop_config
  import cpr_pkg::*;
#(
  localparam int ROUND_WIDTH = 15
) (
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    load,
  input  logic [DESC_WIDTH-1:0]   descriptor,

  output logic [SEED_WIDTH-1:0]   desc_seed,
  output logic                    desc_valid,

  output logic [3:0]              shift_p,
  output logic [3:0]              shift_i,
  output logic [ROUND_WIDTH-1:0]  round_p_positive,
  output logic [ROUND_WIDTH-1:0]  round_p_negative,
  output logic [ROUND_WIDTH-1:0]  round_i_positive,
  output logic [ROUND_WIDTH-1:0]  round_i_negative,
  output logic [3:0]              mu_pilot,
  output logic [3:0]              mu_decision,
  output logic [ROUND_WIDTH-1:0]  round_mu_pilot,
  output logic [ROUND_WIDTH-1:0]  round_mu_decision,
  output logic                    modulation,
  output logic                    err_mode
);

  // Descriptor fields
  logic [SEED_WIDTH-1:0] field_seed;
  logic [3:0]            field_shift_p;
  logic [3:0]            field_shift_i;
  logic [3:0]            field_mu_pilot;
  logic [3:0]            field_mu_decision;
  logic                  field_modulation;
  logic                  field_err_mode;

  assign field_seed        = descriptor[11:0];
  assign field_shift_p     = descriptor[15:12];
  assign field_shift_i     = descriptor[19:16];
  assign field_mu_pilot    = descriptor[23:20];
  assign field_mu_decision = descriptor[27:24];
  assign field_modulation  = descriptor[28];
  assign field_err_mode    = descriptor[29];

  // ==========================================================================
  // Rounding constants
  // ==========================================================================

  logic [ROUND_WIDTH-1:0] p_positive;
  logic [ROUND_WIDTH-1:0] p_negative;
  logic [ROUND_WIDTH-1:0] i_positive;
  logic [ROUND_WIDTH-1:0] i_negative;
  logic [ROUND_WIDTH-1:0] mu_pilot_half;
  logic [ROUND_WIDTH-1:0] mu_decision_half;

  cpr_loop_round_select u_round_p (
    .shift          (field_shift_p),
    .round_positive (p_positive),
    .round_negative (p_negative)
  );

  cpr_loop_round_select u_round_i (
    .shift          (field_shift_i),
    .round_positive (i_positive),
    .round_negative (i_negative)
  );

  // LMS step rounds half up
  assign mu_pilot_half    = (field_mu_pilot == 4'd0)    ? '0 : ROUND_WIDTH'(1) << (field_mu_pilot - 4'd1);
  assign mu_decision_half = (field_mu_decision == 4'd0) ? '0 : ROUND_WIDTH'(1) << (field_mu_decision - 4'd1);

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic [SEED_WIDTH-1:0]  seed_q;
  logic                   seed_valid_q;
  logic [3:0]             shift_p_q;
  logic [3:0]             shift_i_q;
  logic [ROUND_WIDTH-1:0] p_positive_q;
  logic [ROUND_WIDTH-1:0] p_negative_q;
  logic [ROUND_WIDTH-1:0] i_positive_q;
  logic [ROUND_WIDTH-1:0] i_negative_q;
  logic [3:0]             mu_pilot_q;
  logic [3:0]             mu_decision_q;
  logic [ROUND_WIDTH-1:0] mu_pilot_half_q;
  logic [ROUND_WIDTH-1:0] mu_decision_half_q;
  logic                   modulation_q;
  logic                   err_mode_q;

  always_ff @(posedge clk) begin
    seed_q <= load ? field_seed : '0;
    if (load) begin
      shift_p_q          <= field_shift_p;
      shift_i_q          <= field_shift_i;
      p_positive_q       <= p_positive;
      p_negative_q       <= p_negative;
      i_positive_q       <= i_positive;
      i_negative_q       <= i_negative;
      mu_pilot_q         <= field_mu_pilot;
      mu_decision_q      <= field_mu_decision;
      mu_pilot_half_q    <= mu_pilot_half;
      mu_decision_half_q <= mu_decision_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
      modulation_q <= 1'b0;
      err_mode_q   <= 1'b0;
    end else begin
      seed_valid_q <= load;
      if (load) begin
        modulation_q <= field_modulation;
        err_mode_q   <= field_err_mode;
      end
    end
  end

  assign desc_seed         = seed_q;
  assign desc_valid        = seed_valid_q;
  assign shift_p           = shift_p_q;
  assign shift_i           = shift_i_q;
  assign round_p_positive  = p_positive_q;
  assign round_p_negative  = p_negative_q;
  assign round_i_positive  = i_positive_q;
  assign round_i_negative  = i_negative_q;
  assign mu_pilot          = mu_pilot_q;
  assign mu_decision       = mu_decision_q;
  assign round_mu_pilot    = mu_pilot_half_q;
  assign round_mu_decision = mu_decision_half_q;
  assign modulation        = modulation_q;
  assign err_mode          = err_mode_q;

endmodule
