// ============================================================================
// cpr_top_registers.sv
// Grant drop and burst counters on the ring
// ============================================================================

module cpr_top_registers
  import cpr_pkg::COUNTER_WIDTH;
  import cpr_pkg::REG_GRANT_DROPS;
  import cpr_pkg::REG_BURSTS;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        grant_drop,
  input  logic        grant_legal,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_error
);

  logic [COUNTER_WIDTH-1:0] drops_q;
  logic [COUNTER_WIDTH-1:0] bursts_q;
  logic                     drops_full_q;
  logic                     bursts_full_q;
  logic                     drops_clear;
  logic                     bursts_clear;

  assign drops_clear  = reg_req & reg_write & (reg_addr == REG_GRANT_DROPS);
  assign bursts_clear = reg_req & reg_write & (reg_addr == REG_BURSTS);

  // Saturating counters. A clear wins over an increment in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n || drops_clear) begin
      drops_q      <= '0;
      drops_full_q <= 1'b0;
    end else if (grant_drop && !drops_full_q) begin
      drops_q      <= drops_q + 16'd1;
      drops_full_q <= drops_q == 16'hFFFE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || bursts_clear) begin
      bursts_q      <= '0;
      bursts_full_q <= 1'b0;
    end else if (grant_legal && !bursts_full_q) begin
      bursts_q      <= bursts_q + 16'd1;
      bursts_full_q <= bursts_q == 16'hFFFE;
    end
  end

  // Read mux
  always_comb begin
    reg_rdata = '0;
    reg_error = 1'b0;
    case (reg_addr)
      REG_GRANT_DROPS: reg_rdata = {16'd0, drops_q};
      REG_BURSTS:      reg_rdata = {16'd0, bursts_q};
      default:         reg_error = 1'b1;
    endcase
  end

  assign reg_ack = reg_req;

endmodule
