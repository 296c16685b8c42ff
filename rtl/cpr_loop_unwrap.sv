// ============================================================================
// cpr_loop_unwrap.sv
// Pilot-referenced quadrant unwrap and quadrant tag
// ============================================================================

module cpr_loop_unwrap
  import cpr_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  load,
  input  logic                  update,
  input  logic                  unwrap_en,

  // Decisions of the beat, cycle 8
  input  logic                  pilot_beat,
  input  logic                  agree,
  input  logic [QUAD_WIDTH-1:0] turn,

  output logic [QUAD_WIDTH-1:0] correction,
  output logic                  correction_event,
  output logic [QUAD_WIDTH-1:0] quad
);

  logic [QUAD_WIDTH-1:0] quad_q;
  logic [QUAD_WIDTH-1:0] candidate_q;
  logic [2:0]            count_q;

  logic [QUAD_WIDTH-1:0] relative;
  logic                  consistent;
  logic                  repeated;
  logic                  correct;

  // Quadrant against the present tag; both polarizations agree by agree
  assign relative   = turn - quad_q;
  assign consistent = pilot_beat & agree & (relative != 2'd0);
  assign repeated   = consistent & (relative == candidate_q);
  assign correct    = update & unwrap_en & repeated & (count_q == 3'd7);

  assign correction       = correct ? relative : 2'd0;
  assign correction_event = correct;

  // With the unwrap disabled the count is held at zero.
  always_ff @(posedge clk) begin
    if (!rst_n || load) begin
      quad_q      <= '0;
      candidate_q <= '0;
      count_q     <= '0;
    end else if (update) begin
      quad_q <= quad_q + correction;
      if (consistent && !repeated) begin
        candidate_q <= relative;
      end
      if (!unwrap_en || correct) begin
        count_q <= '0;
      end else if (repeated) begin
        count_q <= count_q + 3'd1;
      end else if (consistent) begin
        count_q <= 3'd1;
      end else if (pilot_beat) begin
        count_q <= '0;
      end
    end
  end

  assign quad = quad_q;

endmodule
