// ============================================================================
// cpr_pkg.sv
// Shared sizes, widths and ring codes
// ============================================================================

package cpr_pkg;

  // Sizing
  localparam int LANES   = 4;
  localparam int GROUPS  = 4;
  localparam int SYMBOLS = GROUPS * LANES;

  // Symbol buses
  localparam int SAMPLE_WIDTH      = 8;
  localparam int SYMBOL_WIDTH      = 4 * SAMPLE_WIDTH;
  localparam int LANE_BUS_WIDTH    = LANES * SYMBOL_WIDTH;
  localparam int SYMBOL_BUS_WIDTH  = SYMBOLS * SYMBOL_WIDTH;
  localparam int SOFT_WIDTH        = 8;

  // Lane arithmetic
  localparam int Y_WIDTH           = 10;
  localparam int XR_WIDTH          = 10;
  localparam int ERROR_WIDTH       = 11;
  localparam int TAP_WIDTH         = 12;
  localparam int TAP_BUS_WIDTH     = 8 * TAP_WIDTH;
  localparam int TRIG_WIDTH        = 10;
  localparam int QUAD_WIDTH        = 2;

  // Group sums on grad_
  localparam int PE_WIDTH          = 22;
  localparam int CORR_WIDTH        = 12;
  localparam int CORR_BUS_WIDTH    = 4 * CORR_WIDTH;
  localparam int GRAD_WIDTH        = 24;
  localparam int GRAD_BUS_WIDTH    = 8 * GRAD_WIDTH;

  // Loop sums and state
  localparam int PE_SUM_WIDTH      = 24;
  localparam int CORR_SUM_WIDTH    = 14;
  localparam int GRAD_SUM_WIDTH    = 26;
  localparam int STATE_TAP_WIDTH   = 16;
  localparam int ACC_WIDTH         = 32;
  localparam int FREQ_WIDTH        = 32;
  localparam int PHASE_WIDTH       = 16;

  // ONUs, descriptors and SRAM rows
  localparam int ONUS              = 256;
  localparam int ONU_WIDTH         = 8;
  localparam int SEED_WIDTH        = 12;
  localparam int DESC_WIDTH        = 32;
  localparam int STATE_ROW_WIDTH   = 64;

  // Grants
  localparam int GRANT_WIDTH       = 32;
  localparam int DELAY_WIDTH       = 12;
  localparam int LENGTH_WIDTH      = 12;
  localparam int GRANT_QUEUE_DEPTH = 4;
  localparam int MIN_LEAD          = 256;
  localparam int MIN_GAP           = 32;

  // Pilots
  localparam int LFSR_WIDTH        = 15;

  // Register ring
  localparam int RING_WIDTH        = 8;
  localparam int REG_ADDR_WIDTH    = 8;
  localparam int REG_DATA_WIDTH    = 32;
  localparam int RING_PACKET_BYTES = 6;
  localparam int COUNTER_WIDTH     = 16;

  localparam logic [1:0] RING_STATUS_REQUEST     = 2'd0;
  localparam logic [1:0] RING_STATUS_DONE        = 2'd1;
  localparam logic [1:0] RING_STATUS_NOT_READY   = 2'd2;
  localparam logic [1:0] RING_STATUS_NO_REGISTER = 2'd3;

  localparam logic [7:0] KIND_TOP        = 8'd0;
  localparam logic [7:0] KIND_LANE_GROUP = 8'd1;
  localparam logic [7:0] KIND_LOOP       = 8'd2;

  localparam logic [7:0] ID_BYTE_3       = 8'h43;
  localparam logic [7:0] ID_BYTE_2       = 8'h50;
  localparam logic [7:0] ID_BYTE_0       = 8'h01;

  // Register addresses
  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_GRANT_DROPS = 8'h01;
  localparam logic [7:0] REG_BURSTS      = 8'h02;
  localparam logic [7:0] REG_CLIP_COUNT  = 8'h01;
  localparam logic [7:0] REG_LOOP_CTRL   = 8'h01;
  localparam logic [7:0] REG_ONU_SEL     = 8'h02;
  localparam logic [7:0] REG_DESC        = 8'h03;
  localparam logic [7:0] REG_STATE_A_LO  = 8'h04;
  localparam logic [7:0] REG_STATE_A_HI  = 8'h05;
  localparam logic [7:0] REG_STATE_B_LO  = 8'h06;
  localparam logic [7:0] REG_STATE_B_HI  = 8'h07;
  localparam logic [7:0] REG_STATE_C_LO  = 8'h08;
  localparam logic [7:0] REG_STATE_C_HI  = 8'h09;
  localparam logic [7:0] REG_STATE_VALID = 8'h0A;
  localparam logic [7:0] REG_CORRECTIONS = 8'h0B;

  // Scan chains
  localparam int LANE_GROUP_SCAN_CHAINS = 8;
  localparam int LOOP_SCAN_CHAINS       = 6;
  localparam int TOP_SCAN_CHAINS        = 4;
  localparam int SCAN_PORTS             = GROUPS * LANE_GROUP_SCAN_CHAINS + LOOP_SCAN_CHAINS + TOP_SCAN_CHAINS;

endpackage
