// ============================================================================
// cpr_top_reset.sv
// Reset synchronizers and reset distribution registers
// ============================================================================

module cpr_top_reset (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  output logic core_rst_n,
  output logic top_rst_n,
  output logic ring_partition_rst_n,
  output logic top_ring_rst_n
);

  logic core_sync_n;
  logic ring_sync_n;
  logic core_rst_n_q;
  logic top_rst_n_q;
  logic ring_rst_n_q;
  logic top_ring_rst_n_q;

  cpr_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_sync_n)
  );

  cpr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_sync_n)
  );

  // Core reset: one register to the partitions, a second for the top
  always_ff @(posedge clk) begin
    core_rst_n_q <= core_sync_n;
    top_rst_n_q  <= core_rst_n_q;
  end

  // Ring reset, same structure
  always_ff @(posedge ring_clk) begin
    ring_rst_n_q     <= ring_sync_n;
    top_ring_rst_n_q <= ring_rst_n_q;
  end

  assign core_rst_n           = core_rst_n_q;
  assign top_rst_n            = top_rst_n_q;
  assign ring_partition_rst_n = ring_rst_n_q;
  assign top_ring_rst_n       = top_ring_rst_n_q;

endmodule
