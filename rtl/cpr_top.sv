// ============================================================================
// cpr_top.sv
// Port tracker top level: ingress, scheduler, partitions, egress
// ============================================================================

module cpr_top
  import cpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  input  logic [SYMBOL_BUS_WIDTH-1:0] sym_in_data,
  input  logic                        sym_in_valid,

  output logic [SYMBOL_BUS_WIDTH-1:0] sym_out_data,
  output logic                        sym_out_valid,
  output logic                        sym_out_first,
  output logic                        sym_out_last,
  output logic [ONU_WIDTH-1:0]        sym_out_onu,
  output logic [SYMBOLS-1:0]          sym_out_mask,
  output logic [SYMBOLS-1:0]          sym_out_pilot,

  input  logic [GRANT_WIDTH-1:0]      grant_data,
  input  logic                        grant_valid,
  output logic                        grant_ready,

  input  logic [RING_WIDTH-1:0]       ring_in_data,
  input  logic                        ring_in_frame,
  output logic [RING_WIDTH-1:0]       ring_out_data,
  output logic                        ring_out_frame,

  input  logic                        scan_en,
  input  logic [SCAN_PORTS-1:0]       scan_in,
  output logic [SCAN_PORTS-1:0]       scan_out
);

  localparam int LOOP_SCAN_BASE = GROUPS * LANE_GROUP_SCAN_CHAINS;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_rst_n;
  logic top_rst_n;
  logic ring_partition_rst_n;
  logic top_ring_rst_n;

  cpr_top_reset u_reset (
    .clk                  (clk),
    .ring_clk             (ring_clk),
    .rst_n                (rst_n),
    .ring_rst_n           (ring_rst_n),
    .core_rst_n           (core_rst_n),
    .top_rst_n            (top_rst_n),
    .ring_partition_rst_n (ring_partition_rst_n),
    .top_ring_rst_n       (top_ring_rst_n)
  );

  // ==========================================================================
  // Ingress, stage 1
  // ==========================================================================

  logic [SYMBOL_BUS_WIDTH-1:0] sample_data;
  logic                        sample_valid;

  cpr_top_ingress u_ingress (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .sym_in_data  (sym_in_data),
    .sym_in_valid (sym_in_valid),
    .sample_data  (sample_data),
    .sample_valid (sample_valid)
  );

  // ==========================================================================
  // Grant queue and burst scheduler
  // ==========================================================================

  logic                 grant_drop;
  logic                 grant_legal;
  logic                 burst_load;
  logic [ONU_WIDTH-1:0] burst_onu;
  logic                 beat_in_burst;
  logic                 beat_first;
  logic                 beat_last;
  logic                 beat_pilot;
  logic [SYMBOLS-1:0]   beat_window;
  logic [SYMBOLS-1:0]   beat_pilot_lane;
  logic [ONU_WIDTH-1:0] beat_onu;

  cpr_top_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .grant_data      (grant_data),
    .grant_valid     (grant_valid),
    .grant_ready     (grant_ready),
    .grant_drop      (grant_drop),
    .grant_legal     (grant_legal),
    .burst_load      (burst_load),
    .burst_onu       (burst_onu),
    .beat_in_burst   (beat_in_burst),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_pilot      (beat_pilot),
    .beat_window     (beat_window),
    .beat_pilot_lane (beat_pilot_lane),
    .beat_onu        (beat_onu)
  );

  // ==========================================================================
  // Pilot symbols
  // ==========================================================================

  logic [SEED_WIDTH-1:0] desc_seed;
  logic                  desc_valid;
  logic [3:0]            pilot_symbol;

  cpr_top_pilot_gen u_pilot_gen (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .desc_seed    (desc_seed),
    .desc_valid   (desc_valid),
    .beat_pilot   (beat_pilot),
    .pilot_symbol (pilot_symbol)
  );

  // ==========================================================================
  // Lane aligner, stage 2
  // ==========================================================================

  logic [GROUPS-1:0][LANE_BUS_WIDTH-1:0] lane_in_data;
  logic [GROUPS-1:0]                     lane_in_valid;
  logic [GROUPS-1:0]                     lane_in_pilot_beat;
  logic [GROUPS-1:0]                     lane_in_first;
  logic [GROUPS-1:0]                     lane_in_last;
  logic [GROUPS-1:0][LANES-1:0]          lane_in_mask;
  logic [GROUPS-1:0][LANES-1:0]          lane_in_pilot;
  logic [GROUPS-1:0][3:0]                lane_in_pilot_sym;

  // The aligners of groups 1 and 3 are placed in the centre channel
  cpr_top_lane_aligner u_lane_aligner_0 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .sample_data       (sample_data[0*LANE_BUS_WIDTH +: LANE_BUS_WIDTH]),
    .sample_valid      (sample_valid),
    .beat_in_burst     (beat_in_burst),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_pilot        (beat_pilot),
    .beat_window       (beat_window[0*LANES +: LANES]),
    .beat_pilot_lane   (beat_pilot_lane[0*LANES +: LANES]),
    .pilot_symbol      (pilot_symbol),
    .lane_data         (lane_in_data[0]),
    .lane_valid        (lane_in_valid[0]),
    .lane_pilot_beat   (lane_in_pilot_beat[0]),
    .lane_first        (lane_in_first[0]),
    .lane_last         (lane_in_last[0]),
    .lane_mask         (lane_in_mask[0]),
    .lane_pilot        (lane_in_pilot[0]),
    .lane_pilot_symbol (lane_in_pilot_sym[0])
  );

  cpr_top_lane_aligner u_lane_aligner_1 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .sample_data       (sample_data[1*LANE_BUS_WIDTH +: LANE_BUS_WIDTH]),
    .sample_valid      (sample_valid),
    .beat_in_burst     (beat_in_burst),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_pilot        (beat_pilot),
    .beat_window       (beat_window[1*LANES +: LANES]),
    .beat_pilot_lane   (beat_pilot_lane[1*LANES +: LANES]),
    .pilot_symbol      (pilot_symbol),
    .lane_data         (lane_in_data[1]),
    .lane_valid        (lane_in_valid[1]),
    .lane_pilot_beat   (lane_in_pilot_beat[1]),
    .lane_first        (lane_in_first[1]),
    .lane_last         (lane_in_last[1]),
    .lane_mask         (lane_in_mask[1]),
    .lane_pilot        (lane_in_pilot[1]),
    .lane_pilot_symbol (lane_in_pilot_sym[1])
  );

  cpr_top_lane_aligner u_lane_aligner_2 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .sample_data       (sample_data[2*LANE_BUS_WIDTH +: LANE_BUS_WIDTH]),
    .sample_valid      (sample_valid),
    .beat_in_burst     (beat_in_burst),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_pilot        (beat_pilot),
    .beat_window       (beat_window[2*LANES +: LANES]),
    .beat_pilot_lane   (beat_pilot_lane[2*LANES +: LANES]),
    .pilot_symbol      (pilot_symbol),
    .lane_data         (lane_in_data[2]),
    .lane_valid        (lane_in_valid[2]),
    .lane_pilot_beat   (lane_in_pilot_beat[2]),
    .lane_first        (lane_in_first[2]),
    .lane_last         (lane_in_last[2]),
    .lane_mask         (lane_in_mask[2]),
    .lane_pilot        (lane_in_pilot[2]),
    .lane_pilot_symbol (lane_in_pilot_sym[2])
  );

  cpr_top_lane_aligner u_lane_aligner_3 (
    .clk               (clk),
    .rst_n             (top_rst_n),
    .sample_data       (sample_data[3*LANE_BUS_WIDTH +: LANE_BUS_WIDTH]),
    .sample_valid      (sample_valid),
    .beat_in_burst     (beat_in_burst),
    .beat_first        (beat_first),
    .beat_last         (beat_last),
    .beat_pilot        (beat_pilot),
    .beat_window       (beat_window[3*LANES +: LANES]),
    .beat_pilot_lane   (beat_pilot_lane[3*LANES +: LANES]),
    .pilot_symbol      (pilot_symbol),
    .lane_data         (lane_in_data[3]),
    .lane_valid        (lane_in_valid[3]),
    .lane_pilot_beat   (lane_in_pilot_beat[3]),
    .lane_first        (lane_in_first[3]),
    .lane_last         (lane_in_last[3]),
    .lane_mask         (lane_in_mask[3]),
    .lane_pilot        (lane_in_pilot[3]),
    .lane_pilot_symbol (lane_in_pilot_sym[3])
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  logic [GROUPS+1:0][RING_WIDTH-1:0] ring_data;
  logic [GROUPS+1:0]                 ring_frame;
  logic                              reg_req;
  logic                              reg_write;
  logic [7:0]                        reg_addr;
  logic                              reg_ack;
  logic [31:0]                       reg_rdata;
  logic                              reg_error;

  cpr_ring_node #(
    .KIND (KIND_TOP)
  ) u_ring_node (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (top_ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_data[0]),
    .ring_out_frame (ring_frame[0]),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

  cpr_top_registers u_registers (
    .clk         (clk),
    .rst_n       (top_rst_n),
    .grant_drop  (grant_drop),
    .grant_legal (grant_legal),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_error   (reg_error)
  );

  // ==========================================================================
  // Lane groups
  // ==========================================================================

  logic [GROUPS-1:0][LANE_BUS_WIDTH-1:0] lane_out_data;
  logic [GROUPS-1:0][PE_WIDTH-1:0]       grad_pe;
  logic [GROUPS-1:0][CORR_BUS_WIDTH-1:0] grad_corr;
  logic [GROUPS-1:0][GRAD_BUS_WIDTH-1:0] grad_g;
  logic [GROUPS-1:0][QUAD_WIDTH-1:0]     grad_quad;
  logic [GROUPS-1:0]                     grad_valid;
  logic [GROUPS-1:0]                     grad_pilot;
  logic [GROUPS-1:0]                     grad_last;
  logic [GROUPS-1:0][TAP_BUS_WIDTH-1:0]  tap_h;
  logic [GROUPS-1:0][TRIG_WIDTH-1:0]     tap_cos;
  logic [GROUPS-1:0][TRIG_WIDTH-1:0]     tap_sin;
  logic [GROUPS-1:0]                     tap_mod;
  logic [GROUPS-1:0]                     tap_err_mode;
  logic [GROUPS-1:0][QUAD_WIDTH-1:0]     tap_quad;

  cpr_lane_group u_lane_group_0 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_partition_rst_n),
    .lane_in_data       (lane_in_data[0]),
    .lane_in_valid      (lane_in_valid[0]),
    .lane_in_pilot_beat (lane_in_pilot_beat[0]),
    .lane_in_last       (lane_in_last[0]),
    .lane_in_mask       (lane_in_mask[0]),
    .lane_in_pilot      (lane_in_pilot[0]),
    .lane_in_pilot_sym  (lane_in_pilot_sym[0]),
    .lane_out_data      (lane_out_data[0]),
    .grad_pe            (grad_pe[0]),
    .grad_corr          (grad_corr[0]),
    .grad_g             (grad_g[0]),
    .grad_quad          (grad_quad[0]),
    .grad_valid         (grad_valid[0]),
    .grad_pilot         (grad_pilot[0]),
    .grad_last          (grad_last[0]),
    .tap_h              (tap_h[0]),
    .tap_cos            (tap_cos[0]),
    .tap_sin            (tap_sin[0]),
    .tap_mod            (tap_mod[0]),
    .tap_err_mode       (tap_err_mode[0]),
    .tap_quad           (tap_quad[0]),
    .ring_in_data       (ring_data[0]),
    .ring_in_frame      (ring_frame[0]),
    .ring_out_data      (ring_data[1]),
    .ring_out_frame     (ring_frame[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[0*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[0*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS])
  );

  cpr_lane_group u_lane_group_1 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_partition_rst_n),
    .lane_in_data       (lane_in_data[1]),
    .lane_in_valid      (lane_in_valid[1]),
    .lane_in_pilot_beat (lane_in_pilot_beat[1]),
    .lane_in_last       (lane_in_last[1]),
    .lane_in_mask       (lane_in_mask[1]),
    .lane_in_pilot      (lane_in_pilot[1]),
    .lane_in_pilot_sym  (lane_in_pilot_sym[1]),
    .lane_out_data      (lane_out_data[1]),
    .grad_pe            (grad_pe[1]),
    .grad_corr          (grad_corr[1]),
    .grad_g             (grad_g[1]),
    .grad_quad          (grad_quad[1]),
    .grad_valid         (grad_valid[1]),
    .grad_pilot         (grad_pilot[1]),
    .grad_last          (grad_last[1]),
    .tap_h              (tap_h[1]),
    .tap_cos            (tap_cos[1]),
    .tap_sin            (tap_sin[1]),
    .tap_mod            (tap_mod[1]),
    .tap_err_mode       (tap_err_mode[1]),
    .tap_quad           (tap_quad[1]),
    .ring_in_data       (ring_data[1]),
    .ring_in_frame      (ring_frame[1]),
    .ring_out_data      (ring_data[2]),
    .ring_out_frame     (ring_frame[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[1*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[1*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS])
  );

  cpr_lane_group u_lane_group_2 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_partition_rst_n),
    .lane_in_data       (lane_in_data[2]),
    .lane_in_valid      (lane_in_valid[2]),
    .lane_in_pilot_beat (lane_in_pilot_beat[2]),
    .lane_in_last       (lane_in_last[2]),
    .lane_in_mask       (lane_in_mask[2]),
    .lane_in_pilot      (lane_in_pilot[2]),
    .lane_in_pilot_sym  (lane_in_pilot_sym[2]),
    .lane_out_data      (lane_out_data[2]),
    .grad_pe            (grad_pe[2]),
    .grad_corr          (grad_corr[2]),
    .grad_g             (grad_g[2]),
    .grad_quad          (grad_quad[2]),
    .grad_valid         (grad_valid[2]),
    .grad_pilot         (grad_pilot[2]),
    .grad_last          (grad_last[2]),
    .tap_h              (tap_h[2]),
    .tap_cos            (tap_cos[2]),
    .tap_sin            (tap_sin[2]),
    .tap_mod            (tap_mod[2]),
    .tap_err_mode       (tap_err_mode[2]),
    .tap_quad           (tap_quad[2]),
    .ring_in_data       (ring_data[2]),
    .ring_in_frame      (ring_frame[2]),
    .ring_out_data      (ring_data[3]),
    .ring_out_frame     (ring_frame[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[2*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[2*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS])
  );

  cpr_lane_group u_lane_group_3 (
    .clk                (clk),
    .ring_clk           (ring_clk),
    .rst_n              (core_rst_n),
    .ring_rst_n         (ring_partition_rst_n),
    .lane_in_data       (lane_in_data[3]),
    .lane_in_valid      (lane_in_valid[3]),
    .lane_in_pilot_beat (lane_in_pilot_beat[3]),
    .lane_in_last       (lane_in_last[3]),
    .lane_in_mask       (lane_in_mask[3]),
    .lane_in_pilot      (lane_in_pilot[3]),
    .lane_in_pilot_sym  (lane_in_pilot_sym[3]),
    .lane_out_data      (lane_out_data[3]),
    .grad_pe            (grad_pe[3]),
    .grad_corr          (grad_corr[3]),
    .grad_g             (grad_g[3]),
    .grad_quad          (grad_quad[3]),
    .grad_valid         (grad_valid[3]),
    .grad_pilot         (grad_pilot[3]),
    .grad_last          (grad_last[3]),
    .tap_h              (tap_h[3]),
    .tap_cos            (tap_cos[3]),
    .tap_sin            (tap_sin[3]),
    .tap_mod            (tap_mod[3]),
    .tap_err_mode       (tap_err_mode[3]),
    .tap_quad           (tap_quad[3]),
    .ring_in_data       (ring_data[3]),
    .ring_in_frame      (ring_frame[3]),
    .ring_out_data      (ring_data[4]),
    .ring_out_frame     (ring_frame[4]),
    .scan_en            (scan_en),
    .scan_in            (scan_in[3*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS]),
    .scan_out           (scan_out[3*LANE_GROUP_SCAN_CHAINS +: LANE_GROUP_SCAN_CHAINS])
  );

  // ==========================================================================
  // Loop partition
  // ==========================================================================

  cpr_loop u_loop (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (core_rst_n),
    .ring_rst_n     (ring_partition_rst_n),
    .grad0_pe       (grad_pe[0]),
    .grad0_corr     (grad_corr[0]),
    .grad0_g        (grad_g[0]),
    .grad0_quad     (grad_quad[0]),
    .grad0_valid    (grad_valid[0]),
    .grad0_pilot    (grad_pilot[0]),
    .grad0_last     (grad_last[0]),
    .grad1_pe       (grad_pe[1]),
    .grad1_corr     (grad_corr[1]),
    .grad1_g        (grad_g[1]),
    .grad1_quad     (grad_quad[1]),
    .grad1_valid    (grad_valid[1]),
    .grad1_pilot    (grad_pilot[1]),
    .grad1_last     (grad_last[1]),
    .grad2_pe       (grad_pe[2]),
    .grad2_corr     (grad_corr[2]),
    .grad2_g        (grad_g[2]),
    .grad2_quad     (grad_quad[2]),
    .grad2_valid    (grad_valid[2]),
    .grad2_pilot    (grad_pilot[2]),
    .grad2_last     (grad_last[2]),
    .grad3_pe       (grad_pe[3]),
    .grad3_corr     (grad_corr[3]),
    .grad3_g        (grad_g[3]),
    .grad3_quad     (grad_quad[3]),
    .grad3_valid    (grad_valid[3]),
    .grad3_pilot    (grad_pilot[3]),
    .grad3_last     (grad_last[3]),
    .tap0_h         (tap_h[0]),
    .tap0_cos       (tap_cos[0]),
    .tap0_sin       (tap_sin[0]),
    .tap0_mod       (tap_mod[0]),
    .tap0_err_mode  (tap_err_mode[0]),
    .tap0_quad      (tap_quad[0]),
    .tap1_h         (tap_h[1]),
    .tap1_cos       (tap_cos[1]),
    .tap1_sin       (tap_sin[1]),
    .tap1_mod       (tap_mod[1]),
    .tap1_err_mode  (tap_err_mode[1]),
    .tap1_quad      (tap_quad[1]),
    .tap2_h         (tap_h[2]),
    .tap2_cos       (tap_cos[2]),
    .tap2_sin       (tap_sin[2]),
    .tap2_mod       (tap_mod[2]),
    .tap2_err_mode  (tap_err_mode[2]),
    .tap2_quad      (tap_quad[2]),
    .tap3_h         (tap_h[3]),
    .tap3_cos       (tap_cos[3]),
    .tap3_sin       (tap_sin[3]),
    .tap3_mod       (tap_mod[3]),
    .tap3_err_mode  (tap_err_mode[3]),
    .tap3_quad      (tap_quad[3]),
    .burst_load     (burst_load),
    .burst_onu      (burst_onu),
    .desc_seed      (desc_seed),
    .desc_valid     (desc_valid),
    .ring_in_data   (ring_data[GROUPS]),
    .ring_in_frame  (ring_frame[GROUPS]),
    .ring_out_data  (ring_data[GROUPS+1]),
    .ring_out_frame (ring_frame[GROUPS+1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[LOOP_SCAN_BASE +: LOOP_SCAN_CHAINS]),
    .scan_out       (scan_out[LOOP_SCAN_BASE +: LOOP_SCAN_CHAINS])
  );

  assign ring_out_data  = ring_data[GROUPS+1];
  assign ring_out_frame = ring_frame[GROUPS+1];

  // Own chains are stitched in the layout
  assign scan_out[SCAN_PORTS-1 -: TOP_SCAN_CHAINS] = '0;

  // ==========================================================================
  // Egress, stage 7
  // ==========================================================================

  logic [GROUPS-1:0][LANE_BUS_WIDTH-1:0] egress_data;

  // The egress registers of groups 0 and 2 are placed in the centre channel
  cpr_top_egress u_egress_0 (
    .clk           (clk),
    .lane_out_data (lane_out_data[0]),
    .egress_data   (egress_data[0])
  );

  cpr_top_egress u_egress_1 (
    .clk           (clk),
    .lane_out_data (lane_out_data[1]),
    .egress_data   (egress_data[1])
  );

  cpr_top_egress u_egress_2 (
    .clk           (clk),
    .lane_out_data (lane_out_data[2]),
    .egress_data   (egress_data[2])
  );

  cpr_top_egress u_egress_3 (
    .clk           (clk),
    .lane_out_data (lane_out_data[3]),
    .egress_data   (egress_data[3])
  );

  // ==========================================================================
  // Output assembler, stages 8 and 9
  // ==========================================================================

  cpr_top_output u_output (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .output_rst_n  (core_rst_n),
    .beat_onu      (beat_onu),
    .tag_valid     (lane_in_valid[0]),
    .tag_first     (lane_in_first[0]),
    .tag_last      (lane_in_last[0]),
    .tag_mask      (lane_in_mask),
    .tag_pilot     (lane_in_pilot),
    .egress_data   (egress_data),
    .sym_out_data  (sym_out_data),
    .sym_out_valid (sym_out_valid),
    .sym_out_first (sym_out_first),
    .sym_out_last  (sym_out_last),
    .sym_out_onu   (sym_out_onu),
    .sym_out_mask  (sym_out_mask),
    .sym_out_pilot (sym_out_pilot)
  );

endmodule
