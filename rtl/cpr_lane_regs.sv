// ============================================================================
// cpr_lane_regs.sv
// Lane group core registers behind the ring node
// ============================================================================

module cpr_lane_regs
  import cpr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [LANES-1:0]              clip,
  input  logic                          reg_req,
  input  logic                          reg_write,
  input  logic [REG_ADDR_WIDTH-1:0]     reg_addr,
  output logic                          reg_ack,
  output logic [REG_DATA_WIDTH-1:0]     reg_rdata,
  output logic                          reg_error
);

  logic clip_select;
  logic clip_clear;

  assign clip_select = reg_addr == REG_CLIP_COUNT;
  assign clip_clear  = reg_req & reg_write & clip_select;

  // Clip counter, saturating
  logic [COUNTER_WIDTH-1:0] clip_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clip_count_q <= '0;
    end else if (clip_clear) begin
      clip_count_q <= '0;
    end else if (|clip && clip_count_q != '1) begin
      clip_count_q <= clip_count_q + 1'b1;
    end
  end

  // Response one cycle after the request
  logic                      ack_q;
  logic [REG_DATA_WIDTH-1:0] rdata_q;
  logic                      error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= reg_req;
    end
  end

  always_ff @(posedge clk) begin
    if (reg_req) begin
      rdata_q <= REG_DATA_WIDTH'(clip_count_q);
      error_q <= ~clip_select;
    end
  end

  assign reg_ack   = ack_q;
  assign reg_rdata = rdata_q;
  assign reg_error = error_q;

endmodule
