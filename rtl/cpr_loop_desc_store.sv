// ============================================================================
// cpr_loop_desc_store.sv
// Burst descriptor SRAM
// ============================================================================

module cpr_loop_desc_store
  import cpr_pkg::*;
(
  input  logic                  clk,

  input  logic                  load_access,
  input  logic [ONU_WIDTH-1:0]  load_onu,

  input  logic                  ring_access,
  input  logic                  ring_write,
  input  logic [ONU_WIDTH-1:0]  ring_onu,
  input  logic [DESC_WIDTH-1:0] ring_wdata,

  output logic [DESC_WIDTH-1:0] descriptor
);

  logic                 access;
  logic                 write;
  logic [ONU_WIDTH-1:0] address;

  assign access  = load_access | ring_access;
  assign write   = ~load_access & ring_access & ring_write;
  assign address = load_access ? load_onu : ring_onu;

  cpr_sram_256x32 u_sram (
    .clk    (clk),
    .access (access),
    .write  (write),
    .addr   (address),
    .wdata  (ring_wdata),
    .rdata  (descriptor)
  );

endmodule
