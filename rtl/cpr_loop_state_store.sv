// ============================================================================
// cpr_loop_state_store.sv
// ONU state SRAMs and state-valid register
// ============================================================================

module cpr_loop_state_store
  import cpr_pkg::*;
#(
  localparam int ROWS_WIDTH = 3 * STATE_ROW_WIDTH
) (
  input  logic                       clk,
  input  logic                       rst_n,

  // Burst load, read
  input  logic                       load_access,
  input  logic [ONU_WIDTH-1:0]       load_onu,
  output logic                       load_state_valid,

  // Burst write-back
  input  logic                       writeback_access,
  input  logic [ONU_WIDTH-1:0]       writeback_onu,
  input  logic [ROWS_WIDTH-1:0]      writeback_rows,

  // Ring access, only in cycles without a burst access
  input  logic [2:0]                 ring_access,
  input  logic                       ring_write,
  input  logic [ONU_WIDTH-1:0]       ring_onu,
  input  logic [STATE_ROW_WIDTH-1:0] ring_row,
  input  logic                       valid_write,
  input  logic                       valid_value,
  output logic                       ring_state_valid,

  // Rows A, B, C, valid the cycle after a read
  output logic [ROWS_WIDTH-1:0]      rows
);

  // ==========================================================================
  // SRAMs A, B, C
  // ==========================================================================

  logic                 burst_access;
  logic [ONU_WIDTH-1:0] address;

  assign burst_access = load_access | writeback_access;
  assign address      = load_access      ? load_onu
                      : writeback_access ? writeback_onu
                      :                    ring_onu;

  for (genvar index = 0; index < 3; index++) begin : g_sram
    logic                       access;
    logic                       write;
    logic [STATE_ROW_WIDTH-1:0] wdata;

    assign access = burst_access | ring_access[index];
    assign write  = writeback_access | (ring_access[index] & ring_write);
    assign wdata  = writeback_access ? writeback_rows[index*STATE_ROW_WIDTH +: STATE_ROW_WIDTH] : ring_row;

    cpr_sram_256x64 u_sram (
      .clk    (clk),
      .access (access),
      .write  (write),
      .addr   (address),
      .wdata  (wdata),
      .rdata  (rows[index*STATE_ROW_WIDTH +: STATE_ROW_WIDTH])
    );
  end

  // ==========================================================================
  // State-valid register
  // ==========================================================================

  logic [ONUS-1:0] state_valid_q;
  logic            load_state_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_valid_q <= '0;
    end else if (writeback_access) begin
      state_valid_q[writeback_onu] <= 1'b1;
    end else if (valid_write) begin
      state_valid_q[ring_onu] <= valid_value;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state_valid_q <= 1'b0;
    end else if (load_access) begin
      load_state_valid_q <= state_valid_q[load_onu];
    end
  end

  assign load_state_valid = load_state_valid_q;
  assign ring_state_valid = state_valid_q[ring_onu];

endmodule
