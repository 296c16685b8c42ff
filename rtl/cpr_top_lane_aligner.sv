// ============================================================================
// cpr_top_lane_aligner.sv
// Stage 2 lane masks and flags of one group
// ============================================================================

module cpr_top_lane_aligner
  import cpr_pkg::LANES;
  import cpr_pkg::LANE_BUS_WIDTH;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [LANE_BUS_WIDTH-1:0] sample_data,
  input  logic                      sample_valid,
  input  logic                      beat_in_burst,
  input  logic                      beat_first,
  input  logic                      beat_last,
  input  logic                      beat_pilot,
  input  logic [LANES-1:0]          beat_window,
  input  logic [LANES-1:0]          beat_pilot_lane,
  input  logic [3:0]                pilot_symbol,

  output logic [LANE_BUS_WIDTH-1:0] lane_data,
  output logic                      lane_valid,
  output logic                      lane_pilot_beat,
  output logic                      lane_first,
  output logic                      lane_last,
  output logic [LANES-1:0]          lane_mask,
  output logic [LANES-1:0]          lane_pilot,
  output logic [3:0]                lane_pilot_symbol
);

  logic [LANES-1:0]          mask;
  logic [LANES-1:0]          pilot;

  logic [LANE_BUS_WIDTH-1:0] data_q;
  logic [3:0]                pilot_symbol_q;
  logic                      valid_q;
  logic                      pilot_beat_q;
  logic                      first_q;
  logic                      last_q;
  logic [LANES-1:0]          mask_q;
  logic [LANES-1:0]          pilot_q;

  assign mask  = beat_window & {LANES{sample_valid}};
  assign pilot = beat_pilot_lane & mask;

  always_ff @(posedge clk) begin
    data_q         <= sample_data;
    pilot_symbol_q <= (|pilot) ? pilot_symbol : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= 1'b0;
      pilot_beat_q <= 1'b0;
      first_q      <= 1'b0;
      last_q       <= 1'b0;
      mask_q       <= '0;
      pilot_q      <= '0;
    end else begin
      valid_q      <= beat_in_burst & sample_valid;
      pilot_beat_q <= beat_pilot & sample_valid;
      first_q      <= beat_first;
      last_q       <= beat_last;
      mask_q       <= mask;
      pilot_q      <= pilot;
    end
  end

  assign lane_data         = data_q;
  assign lane_valid        = valid_q;
  assign lane_pilot_beat   = pilot_beat_q;
  assign lane_first        = first_q;
  assign lane_last         = last_q;
  assign lane_mask         = mask_q;
  assign lane_pilot        = pilot_q;
  assign lane_pilot_symbol = pilot_symbol_q;

endmodule
