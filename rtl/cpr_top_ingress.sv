// ============================================================================
// cpr_top_ingress.sv
// Stage 1 symbol input register
// ============================================================================

module cpr_top_ingress
  import cpr_pkg::SYMBOL_BUS_WIDTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [SYMBOL_BUS_WIDTH-1:0] sym_in_data,
  input  logic                        sym_in_valid,
  output logic [SYMBOL_BUS_WIDTH-1:0] sample_data,
  output logic                        sample_valid
);

  logic [SYMBOL_BUS_WIDTH-1:0] sample_data_q;
  logic                        sample_valid_q;

  always_ff @(posedge clk) begin
    sample_data_q <= sym_in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_valid_q <= 1'b0;
    end else begin
      sample_valid_q <= sym_in_valid;
    end
  end

  assign sample_data  = sample_data_q;
  assign sample_valid = sample_valid_q;

endmodule
