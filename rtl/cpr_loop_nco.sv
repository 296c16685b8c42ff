// ============================================================================
// cpr_loop_nco.sv
// Phase and frequency accumulators with group phase offsets
// ============================================================================

module cpr_loop_nco
  import cpr_pkg::*;
#(
  localparam int TERM_WIDTH = PE_SUM_WIDTH + 1
) (
  input  logic                            clk,

  input  logic                            load,
  input  logic                            load_state_valid,
  input  logic [STATE_ROW_WIDTH-1:0]      load_row,
  input  logic                            update,

  input  logic [TERM_WIDTH-1:0]           p_term,
  input  logic [TERM_WIDTH-1:0]           i_term,
  input  logic [QUAD_WIDTH-1:0]           correction,

  output logic [ACC_WIDTH-1:0]            acc,
  output logic [FREQ_WIDTH-1:0]           freq,
  output logic [(GROUPS-1)*PHASE_WIDTH-1:0] group_offset
);

  logic [ACC_WIDTH-1:0]  acc_q;
  logic [FREQ_WIDTH-1:0] freq_q;
  logic [ACC_WIDTH-1:0]  acc_next;
  logic [FREQ_WIDTH-1:0] freq_next;
  logic [ACC_WIDTH-1:0]  acc_step;
  logic [FREQ_WIDTH-1:0] freq_step;

  // Accumulator steps
  assign acc_step  = acc_q
                   + {freq_q[ACC_WIDTH-5:0], 4'd0}
                   + {p_term[ACC_WIDTH-9:0], 8'd0}
                   + {correction, 30'd0};
  assign freq_step = freq_q + FREQ_WIDTH'($signed(i_term));

  always_comb begin
    if (load) begin
      acc_next  = load_state_valid ? load_row[31:0]  : '0;
      freq_next = load_state_valid ? load_row[63:32] : '0;
    end else if (update) begin
      acc_next  = acc_step;
      freq_next = freq_step;
    end else begin
      acc_next  = acc_q;
      freq_next = freq_q;
    end
  end

  always_ff @(posedge clk) begin
    acc_q  <= acc_next;
    freq_q <= freq_next;
  end

  // ==========================================================================
  // Group phase offsets
  // ==========================================================================

  // Offset of group g is 4*g times the frequency word, kept beside the
  // frequency so that the group phase costs one addition in the next cycle.
  logic [PHASE_WIDTH-1:0] frequency_word;
  logic [PHASE_WIDTH-1:0] offset_next [GROUPS-1];
  logic [PHASE_WIDTH-1:0] offset_q    [GROUPS-1];

  assign frequency_word = freq_next[FREQ_WIDTH-1 -: PHASE_WIDTH];

  always_comb begin
    for (int g = 1; g < GROUPS; g++) begin
      offset_next[g-1] = PHASE_WIDTH'(4 * g) * frequency_word;
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 1; g < GROUPS; g++) begin
      offset_q[g-1] <= offset_next[g-1];
    end
  end

  always_comb begin
    for (int g = 1; g < GROUPS; g++) begin
      group_offset[(g-1)*PHASE_WIDTH +: PHASE_WIDTH] = offset_q[g-1];
    end
  end

  assign acc  = acc_q;
  assign freq = freq_q;

endmodule
