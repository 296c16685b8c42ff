// ============================================================================
// cpr_top_egress.sv
// Stage 7 soft symbol register of one group
// ============================================================================

module cpr_top_egress
  import cpr_pkg::LANE_BUS_WIDTH;
(
  input  logic                      clk,
  input  logic [LANE_BUS_WIDTH-1:0] lane_out_data,
  output logic [LANE_BUS_WIDTH-1:0] egress_data
);

  logic [LANE_BUS_WIDTH-1:0] egress_data_q;

  always_ff @(posedge clk) begin
    egress_data_q <= lane_out_data;
  end

  assign egress_data = egress_data_q;

endmodule
