// ============================================================================
// cpr_sram_256x32.sv
// 256x32 SRAM with a gated clock
// ============================================================================

module cpr_sram_256x32 (
  input  logic        clk,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic gated_clk;

  // The macro is clocked only in access cycles. Scan never reaches it, so the
  // gate's test enable is tied low.
  cpr_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access),
    .scan_en   (1'b0),
    .gated_clk (gated_clk)
  );

  fakeram7_256x32 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write),
    .wd_in   (wdata),
    .clk     (gated_clk),
    .ce_in   (access)
  );

endmodule
