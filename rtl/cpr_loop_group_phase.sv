// ============================================================================
// cpr_loop_group_phase.sv
// Group phases, cosine and sine, tap set copy
// ============================================================================

module cpr_loop_group_phase
  import cpr_pkg::*;
#(
  localparam int TAPS_WIDTH = 8 * STATE_TAP_WIDTH,
  localparam int COPIES     = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  // Loop state, cycle 9
  input  logic [PHASE_WIDTH-1:0]              phase_word,
  input  logic [(GROUPS-1)*PHASE_WIDTH-1:0]   group_offset,
  input  logic [TAPS_WIDTH-1:0]               taps,
  input  logic [QUAD_WIDTH-1:0]               quad,
  input  logic                                modulation,
  input  logic                                err_mode,

  // Cycle 10
  output logic [GROUPS*COPIES*TRIG_WIDTH-1:0] cosine,
  output logic [GROUPS*COPIES*TRIG_WIDTH-1:0] sine,
  output logic [GROUPS*TAPS_WIDTH-1:0]        taps_copy,
  output logic [QUAD_WIDTH-1:0]               quad_copy,
  output logic                                modulation_copy,
  output logic                                err_mode_copy
);

  logic [PHASE_WIDTH-1:0] group_phase [GROUPS];
  logic [TRIG_WIDTH-1:0]  group_cosine [GROUPS];
  logic [TRIG_WIDTH-1:0]  group_sine [GROUPS];

  assign group_phase[0] = phase_word;

  for (genvar g = 1; g < GROUPS; g++) begin : g_phase
    assign group_phase[g] = phase_word + group_offset[(g-1)*PHASE_WIDTH +: PHASE_WIDTH];
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_trig
    cpr_loop_sincos u_sincos (
      .phase  (group_phase[g][PHASE_WIDTH-1 -: 10]),
      .cosine (group_cosine[g]),
      .sine   (group_sine[g])
    );
  end

  // ==========================================================================
  // Registers, cycle 10
  // ==========================================================================

  // One copy of the tap set per group, and of each group's cosine and sine
  // per complex tap, keeps the fan-out into the rotation products small;
  // synthesis must keep the copies apart.
  logic [GROUPS*COPIES*TRIG_WIDTH-1:0] cosine_10_q;
  logic [GROUPS*COPIES*TRIG_WIDTH-1:0] sine_10_q;
  logic [GROUPS*TAPS_WIDTH-1:0] taps_10_q;
  logic [QUAD_WIDTH-1:0]        quad_10_q;
  logic                         modulation_10_q;
  logic                         err_mode_10_q;

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int copy = 0; copy < COPIES; copy++) begin
        cosine_10_q[(g*COPIES+copy)*TRIG_WIDTH +: TRIG_WIDTH] <= group_cosine[g];
        sine_10_q[(g*COPIES+copy)*TRIG_WIDTH +: TRIG_WIDTH]   <= group_sine[g];
      end
      taps_10_q[g*TAPS_WIDTH +: TAPS_WIDTH]   <= taps;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_10_q       <= '0;
      modulation_10_q <= 1'b0;
      err_mode_10_q   <= 1'b0;
    end else begin
      quad_10_q       <= quad;
      modulation_10_q <= modulation;
      err_mode_10_q   <= err_mode;
    end
  end

  assign cosine          = cosine_10_q;
  assign sine            = sine_10_q;
  assign taps_copy       = taps_10_q;
  assign quad_copy       = quad_10_q;
  assign modulation_copy = modulation_10_q;
  assign err_mode_copy   = err_mode_10_q;

endmodule
