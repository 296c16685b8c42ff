// ============================================================================
// cpr_loop_reduce.sv
// Gradient port registers and sixteen-lane reduce
// ============================================================================

module cpr_loop_reduce
  import cpr_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [GROUPS*PE_WIDTH-1:0]          grad_pe,
  input  logic [GROUPS*CORR_BUS_WIDTH-1:0]    grad_corr,
  input  logic [GROUPS*GRAD_BUS_WIDTH-1:0]    grad_g,
  input  logic [QUAD_WIDTH-1:0]               grad_quad,
  input  logic                                grad_valid,
  input  logic                                grad_pilot,
  input  logic                                grad_last,

  output logic [PE_SUM_WIDTH-1:0]             pe_sum,
  output logic [4*CORR_SUM_WIDTH-1:0]         corr_sum,
  output logic [8*GRAD_SUM_WIDTH-1:0]         grad_sum,
  output logic [QUAD_WIDTH-1:0]               quad,
  output logic                                valid,
  output logic                                pilot,
  output logic                                last
);

  // ==========================================================================
  // Port registers, cycle 6
  // ==========================================================================

  logic [GROUPS*PE_WIDTH-1:0]       pe_6_q;
  logic [GROUPS*CORR_BUS_WIDTH-1:0] corr_6_q;
  logic [GROUPS*GRAD_BUS_WIDTH-1:0] grad_6_q;
  logic [QUAD_WIDTH-1:0]            quad_6_q;
  logic                             valid_6_q;
  logic                             pilot_6_q;
  logic                             last_6_q;

  always_ff @(posedge clk) begin
    pe_6_q   <= grad_pe;
    corr_6_q <= grad_corr;
    grad_6_q <= grad_g;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_6_q  <= '0;
      valid_6_q <= 1'b0;
      pilot_6_q <= 1'b0;
      last_6_q  <= 1'b0;
    end else begin
      quad_6_q  <= grad_quad;
      valid_6_q <= grad_valid;
      pilot_6_q <= grad_pilot;
      last_6_q  <= grad_last;
    end
  end

  // ==========================================================================
  // Sums over the four groups
  // ==========================================================================

  // Groups 0 and 2 enter on the west half of the band and groups 1 and 3 on
  // the east half, with the SRAM row between. Each half's pair is summed in
  // that half first, and the pair sums are kept as nets of their own, so that
  // one sum a field crosses the SRAM row instead of two groups' words.
  localparam int WEST_A = 0;
  localparam int WEST_B = 2;
  localparam int EAST_A = 1;
  localparam int EAST_B = 3;

  // Each group's fields, sign-extended to the sum widths
  logic signed [PE_SUM_WIDTH-1:0]   pe_group   [GROUPS];
  logic signed [CORR_SUM_WIDTH-1:0] corr_group [GROUPS][4];
  logic signed [GRAD_SUM_WIDTH-1:0] grad_group [GROUPS][8];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      pe_group[g] = PE_SUM_WIDTH'($signed(pe_6_q[g*PE_WIDTH +: PE_WIDTH]));
      for (int part = 0; part < 4; part++) begin
        corr_group[g][part] = CORR_SUM_WIDTH'($signed(corr_6_q[g*CORR_BUS_WIDTH + part*CORR_WIDTH +: CORR_WIDTH]));
      end
      for (int part = 0; part < 8; part++) begin
        grad_group[g][part] = GRAD_SUM_WIDTH'($signed(grad_6_q[g*GRAD_BUS_WIDTH + part*GRAD_WIDTH +: GRAD_WIDTH]));
      end
    end
  end

  (* keep *) logic signed [PE_SUM_WIDTH-1:0]   pe_west;
  (* keep *) logic signed [PE_SUM_WIDTH-1:0]   pe_east;
  (* keep *) logic signed [CORR_SUM_WIDTH-1:0] corr_west [4];
  (* keep *) logic signed [CORR_SUM_WIDTH-1:0] corr_east [4];
  (* keep *) logic signed [GRAD_SUM_WIDTH-1:0] grad_west [8];
  (* keep *) logic signed [GRAD_SUM_WIDTH-1:0] grad_east [8];

  logic signed [PE_SUM_WIDTH-1:0]   pe_total;
  logic signed [CORR_SUM_WIDTH-1:0] corr_total [4];
  logic signed [GRAD_SUM_WIDTH-1:0] grad_total [8];

  always_comb begin
    pe_west  = pe_group[WEST_A] + pe_group[WEST_B];
    pe_east  = pe_group[EAST_A] + pe_group[EAST_B];
    pe_total = pe_west + pe_east;
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      corr_west[part]  = corr_group[WEST_A][part] + corr_group[WEST_B][part];
      corr_east[part]  = corr_group[EAST_A][part] + corr_group[EAST_B][part];
      corr_total[part] = corr_west[part] + corr_east[part];
    end
  end

  always_comb begin
    for (int part = 0; part < 8; part++) begin
      grad_west[part]  = grad_group[WEST_A][part] + grad_group[WEST_B][part];
      grad_east[part]  = grad_group[EAST_A][part] + grad_group[EAST_B][part];
      grad_total[part] = grad_west[part] + grad_east[part];
    end
  end

  // ==========================================================================
  // Sum registers, cycle 7
  // ==========================================================================

  // A beat without active lanes carries zero sums, so the sums are forced to
  // zero under valid low. That keeps unknown data of idle beats out of the
  // loop state without changing any result.
  logic [PE_SUM_WIDTH-1:0]       pe_7_q;
  logic [4*CORR_SUM_WIDTH-1:0]   corr_7_q;
  logic [8*GRAD_SUM_WIDTH-1:0]   grad_7_q;
  logic [QUAD_WIDTH-1:0]         quad_7_q;
  logic                          valid_7_q;
  logic                          pilot_7_q;
  logic                          last_7_q;

  always_ff @(posedge clk) begin
    pe_7_q <= valid_6_q ? pe_total : '0;
    for (int part = 0; part < 4; part++) begin
      corr_7_q[part*CORR_SUM_WIDTH +: CORR_SUM_WIDTH] <= valid_6_q ? corr_total[part] : '0;
    end
    for (int part = 0; part < 8; part++) begin
      grad_7_q[part*GRAD_SUM_WIDTH +: GRAD_SUM_WIDTH] <= valid_6_q ? grad_total[part] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_7_q  <= '0;
      valid_7_q <= 1'b0;
      pilot_7_q <= 1'b0;
      last_7_q  <= 1'b0;
    end else begin
      quad_7_q  <= quad_6_q;
      valid_7_q <= valid_6_q;
      pilot_7_q <= valid_6_q & pilot_6_q;
      last_7_q  <= last_6_q;
    end
  end

  assign pe_sum   = pe_7_q;
  assign corr_sum = corr_7_q;
  assign grad_sum = grad_7_q;
  assign quad     = quad_7_q;
  assign valid    = valid_7_q;
  assign pilot    = pilot_7_q;
  assign last     = last_7_q;

endmodule
