// ============================================================================
// cpr_loop.sv
// Loop partition: filter, tap update, state store, ring node
// ============================================================================

module cpr_loop
  import cpr_pkg::*;
#(
  localparam int TERM_WIDTH  = PE_SUM_WIDTH + 1,
  localparam int DELTA_WIDTH = GRAD_SUM_WIDTH + 1,
  localparam int ROUND_WIDTH = 15,
  localparam int TAPS_WIDTH  = 8 * STATE_TAP_WIDTH
) (
  input  logic                        clk,
  input  logic                        ring_clk,
  input  logic                        rst_n,
  input  logic                        ring_rst_n,

  input  logic [PE_WIDTH-1:0]         grad0_pe,
  input  logic [CORR_BUS_WIDTH-1:0]   grad0_corr,
  input  logic [GRAD_BUS_WIDTH-1:0]   grad0_g,
  input  logic [QUAD_WIDTH-1:0]       grad0_quad,
  input  logic                        grad0_valid,
  input  logic                        grad0_pilot,
  input  logic                        grad0_last,

  input  logic [PE_WIDTH-1:0]         grad1_pe,
  input  logic [CORR_BUS_WIDTH-1:0]   grad1_corr,
  input  logic [GRAD_BUS_WIDTH-1:0]   grad1_g,
  input  logic [QUAD_WIDTH-1:0]       grad1_quad,
  input  logic                        grad1_valid,
  input  logic                        grad1_pilot,
  input  logic                        grad1_last,

  input  logic [PE_WIDTH-1:0]         grad2_pe,
  input  logic [CORR_BUS_WIDTH-1:0]   grad2_corr,
  input  logic [GRAD_BUS_WIDTH-1:0]   grad2_g,
  input  logic [QUAD_WIDTH-1:0]       grad2_quad,
  input  logic                        grad2_valid,
  input  logic                        grad2_pilot,
  input  logic                        grad2_last,

  input  logic [PE_WIDTH-1:0]         grad3_pe,
  input  logic [CORR_BUS_WIDTH-1:0]   grad3_corr,
  input  logic [GRAD_BUS_WIDTH-1:0]   grad3_g,
  input  logic [QUAD_WIDTH-1:0]       grad3_quad,
  input  logic                        grad3_valid,
  input  logic                        grad3_pilot,
  input  logic                        grad3_last,

  output logic [TAP_BUS_WIDTH-1:0]    tap0_h,
  output logic [TRIG_WIDTH-1:0]       tap0_cos,
  output logic [TRIG_WIDTH-1:0]       tap0_sin,
  output logic                        tap0_mod,
  output logic                        tap0_err_mode,
  output logic [QUAD_WIDTH-1:0]       tap0_quad,

  output logic [TAP_BUS_WIDTH-1:0]    tap1_h,
  output logic [TRIG_WIDTH-1:0]       tap1_cos,
  output logic [TRIG_WIDTH-1:0]       tap1_sin,
  output logic                        tap1_mod,
  output logic                        tap1_err_mode,
  output logic [QUAD_WIDTH-1:0]       tap1_quad,

  output logic [TAP_BUS_WIDTH-1:0]    tap2_h,
  output logic [TRIG_WIDTH-1:0]       tap2_cos,
  output logic [TRIG_WIDTH-1:0]       tap2_sin,
  output logic                        tap2_mod,
  output logic                        tap2_err_mode,
  output logic [QUAD_WIDTH-1:0]       tap2_quad,

  output logic [TAP_BUS_WIDTH-1:0]    tap3_h,
  output logic [TRIG_WIDTH-1:0]       tap3_cos,
  output logic [TRIG_WIDTH-1:0]       tap3_sin,
  output logic                        tap3_mod,
  output logic                        tap3_err_mode,
  output logic [QUAD_WIDTH-1:0]       tap3_quad,

  input  logic                        burst_load,
  input  logic [ONU_WIDTH-1:0]        burst_onu,
  output logic [SEED_WIDTH-1:0]       desc_seed,
  output logic                        desc_valid,

  input  logic [RING_WIDTH-1:0]       ring_in_data,
  input  logic                        ring_in_frame,
  output logic [RING_WIDTH-1:0]       ring_out_data,
  output logic                        ring_out_frame,

  input  logic                        scan_en,
  input  logic [LOOP_SCAN_CHAINS-1:0] scan_in,
  output logic [LOOP_SCAN_CHAINS-1:0] scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // ==========================================================================
  // Internal resets
  // ==========================================================================

  logic core_rst_n_q;
  logic ring_rst_n_q;

  always_ff @(posedge clk) begin
    core_rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  // ==========================================================================
  // Reduce, cycles 6 and 7
  // ==========================================================================

  // Beat flags and the quadrant tag are the same in every group; group 0's
  // are used.
  logic [PE_SUM_WIDTH-1:0]     pe_sum;
  logic [4*CORR_SUM_WIDTH-1:0] corr_sum;
  logic [8*GRAD_SUM_WIDTH-1:0] grad_sum;
  logic [QUAD_WIDTH-1:0]       beat_quad;
  logic                        beat_valid;
  logic                        beat_pilot;
  logic                        beat_last;

  cpr_loop_reduce u_reduce (
    .clk        (clk),
    .rst_n      (core_rst_n_q),
    .grad_pe    ({grad3_pe, grad2_pe, grad1_pe, grad0_pe}),
    .grad_corr  ({grad3_corr, grad2_corr, grad1_corr, grad0_corr}),
    .grad_g     ({grad3_g, grad2_g, grad1_g, grad0_g}),
    .grad_quad  (grad0_quad),
    .grad_valid (grad0_valid),
    .grad_pilot (grad0_pilot),
    .grad_last  (grad0_last),
    .pe_sum     (pe_sum),
    .corr_sum   (corr_sum),
    .grad_sum   (grad_sum),
    .quad       (beat_quad),
    .valid      (beat_valid),
    .pilot      (beat_pilot),
    .last       (beat_last)
  );

  // ==========================================================================
  // Burst sequencing and configuration
  // ==========================================================================

  logic                   load_access;
  logic [ONU_WIDTH-1:0]   load_onu;
  logic                   load_apply;
  logic                   update;
  logic                   writeback_access;
  logic [ONU_WIDTH-1:0]   writeback_onu;
  logic                   last_8;
  logic [DESC_WIDTH-1:0]  descriptor;

  cpr_loop_burst u_burst (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .burst_load       (burst_load),
    .burst_onu        (burst_onu),
    .last_beat        (last_8),
    .load_access      (load_access),
    .load_onu         (load_onu),
    .load_apply       (load_apply),
    .update           (update),
    .writeback_access (writeback_access),
    .burst_onu_held   (writeback_onu)
  );

  logic [3:0]             shift_p;
  logic [3:0]             shift_i;
  logic [ROUND_WIDTH-1:0] round_p_positive;
  logic [ROUND_WIDTH-1:0] round_p_negative;
  logic [ROUND_WIDTH-1:0] round_i_positive;
  logic [ROUND_WIDTH-1:0] round_i_negative;
  logic [3:0]             mu_pilot;
  logic [3:0]             mu_decision;
  logic [ROUND_WIDTH-1:0] round_mu_pilot;
  logic [ROUND_WIDTH-1:0] round_mu_decision;
  logic                   modulation;
  logic                   err_mode;

  cpr_loop_config u_config (
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .load              (load_apply),
    .descriptor        (descriptor),
    .desc_seed         (desc_seed),
    .desc_valid        (desc_valid),
    .shift_p           (shift_p),
    .shift_i           (shift_i),
    .round_p_positive  (round_p_positive),
    .round_p_negative  (round_p_negative),
    .round_i_positive  (round_i_positive),
    .round_i_negative  (round_i_negative),
    .mu_pilot          (mu_pilot),
    .mu_decision       (mu_decision),
    .round_mu_pilot    (round_mu_pilot),
    .round_mu_decision (round_mu_decision),
    .modulation        (modulation),
    .err_mode          (err_mode)
  );

  // ==========================================================================
  // Filter terms, cycle 7
  // ==========================================================================

  logic [TERM_WIDTH-1:0]    p_term;
  logic [TERM_WIDTH-1:0]    i_term;
  logic [8*DELTA_WIDTH-1:0] delta;
  logic                     pilot_8;
  logic                     agree_8;
  logic [QUAD_WIDTH-1:0]    turn_8;
  logic                     discard_8;

  cpr_loop_filter u_filter (
    .clk               (clk),
    .rst_n             (core_rst_n_q),
    .pe_sum            (pe_sum),
    .corr_sum          (corr_sum),
    .grad_sum          (grad_sum),
    .quad              (beat_quad),
    .valid             (beat_valid),
    .pilot             (beat_pilot),
    .last              (beat_last),
    .shift_p           (shift_p),
    .shift_i           (shift_i),
    .round_p_positive  (round_p_positive),
    .round_p_negative  (round_p_negative),
    .round_i_positive  (round_i_positive),
    .round_i_negative  (round_i_negative),
    .mu_pilot          (mu_pilot),
    .mu_decision       (mu_decision),
    .round_mu_pilot    (round_mu_pilot),
    .round_mu_decision (round_mu_decision),
    .p_term            (p_term),
    .i_term            (i_term),
    .delta             (delta),
    .pilot_beat        (pilot_8),
    .agree             (agree_8),
    .turn              (turn_8),
    .discard           (discard_8),
    .last_beat         (last_8)
  );

  // ==========================================================================
  // Loop state, cycle 8
  // ==========================================================================

  logic                             unwrap_en;
  logic                             lms_en;
  logic [QUAD_WIDTH-1:0]            correction;
  logic                             correction_event;
  logic [QUAD_WIDTH-1:0]            quad;
  logic                             load_state_valid;
  logic [3*STATE_ROW_WIDTH-1:0]     state_rows;
  logic [ACC_WIDTH-1:0]             acc;
  logic [FREQ_WIDTH-1:0]            freq;
  logic [(GROUPS-1)*PHASE_WIDTH-1:0] group_offset;
  logic [TAPS_WIDTH-1:0]            taps;

  cpr_loop_unwrap u_unwrap (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .load             (load_apply),
    .update           (update),
    .unwrap_en        (unwrap_en),
    .pilot_beat       (pilot_8),
    .agree            (agree_8),
    .turn             (turn_8),
    .correction       (correction),
    .correction_event (correction_event),
    .quad             (quad)
  );

  cpr_loop_nco u_nco (
    .clk              (clk),
    .load             (load_apply),
    .load_state_valid (load_state_valid),
    .load_row         (state_rows[2*STATE_ROW_WIDTH +: STATE_ROW_WIDTH]),
    .update           (update),
    .p_term           (p_term),
    .i_term           (i_term),
    .correction       (correction),
    .acc              (acc),
    .freq             (freq),
    .group_offset     (group_offset)
  );

  cpr_loop_tap_update u_tap_update (
    .clk              (clk),
    .load             (load_apply),
    .load_state_valid (load_state_valid),
    .load_taps        (state_rows[0 +: TAPS_WIDTH]),
    .update           (update),
    .lms_en           (lms_en),
    .delta            (delta),
    .discard          (discard_8),
    .taps             (taps)
  );

  // ==========================================================================
  // Group phases, cycle 9
  // ==========================================================================

  logic [GROUPS*4*TRIG_WIDTH-1:0] cosine_10;
  logic [GROUPS*4*TRIG_WIDTH-1:0] sine_10;
  logic [GROUPS*TAPS_WIDTH-1:0] taps_10;
  logic [QUAD_WIDTH-1:0]        quad_10;
  logic                         modulation_10;
  logic                         err_mode_10;

  cpr_loop_group_phase u_group_phase (
    .clk             (clk),
    .rst_n           (core_rst_n_q),
    .phase_word      (acc[ACC_WIDTH-1 -: PHASE_WIDTH]),
    .group_offset    (group_offset),
    .taps            (taps),
    .quad            (quad),
    .modulation      (modulation),
    .err_mode        (err_mode),
    .cosine          (cosine_10),
    .sine            (sine_10),
    .taps_copy       (taps_10),
    .quad_copy       (quad_10),
    .modulation_copy (modulation_10),
    .err_mode_copy   (err_mode_10)
  );

  // ==========================================================================
  // Tap rotation, cycles 10 and 11
  // ==========================================================================

  logic [GROUPS*TAP_BUS_WIDTH-1:0] tap_h;
  logic [GROUPS*TRIG_WIDTH-1:0]    tap_cos;
  logic [GROUPS*TRIG_WIDTH-1:0]    tap_sin;
  logic [GROUPS*QUAD_WIDTH-1:0]    tap_quad;
  logic [GROUPS-1:0]               tap_mod;
  logic [GROUPS-1:0]               tap_err_mode;

  for (genvar g = 0; g < GROUPS; g++) begin : g_rotate
    cpr_loop_tap_rotate u_tap_rotate (
      .clk          (clk),
      .rst_n        (core_rst_n_q),
      .taps         (taps_10[g*TAPS_WIDTH +: TAPS_WIDTH]),
      .cosine       (cosine_10[g*4*TRIG_WIDTH +: 4*TRIG_WIDTH]),
      .sine         (sine_10[g*4*TRIG_WIDTH +: 4*TRIG_WIDTH]),
      .quad         (quad_10),
      .modulation   (modulation_10),
      .err_mode     (err_mode_10),
      .tap_h        (tap_h[g*TAP_BUS_WIDTH +: TAP_BUS_WIDTH]),
      .tap_cos      (tap_cos[g*TRIG_WIDTH +: TRIG_WIDTH]),
      .tap_sin      (tap_sin[g*TRIG_WIDTH +: TRIG_WIDTH]),
      .tap_quad     (tap_quad[g*QUAD_WIDTH +: QUAD_WIDTH]),
      .tap_mod      (tap_mod[g]),
      .tap_err_mode (tap_err_mode[g])
    );
  end

  assign {tap3_h, tap2_h, tap1_h, tap0_h}                 = tap_h;
  assign {tap3_cos, tap2_cos, tap1_cos, tap0_cos}         = tap_cos;
  assign {tap3_sin, tap2_sin, tap1_sin, tap0_sin}         = tap_sin;
  assign {tap3_quad, tap2_quad, tap1_quad, tap0_quad}     = tap_quad;
  assign {tap3_mod, tap2_mod, tap1_mod, tap0_mod}         = tap_mod;
  assign {tap3_err_mode, tap2_err_mode, tap1_err_mode, tap0_err_mode} = tap_err_mode;

  // ==========================================================================
  // State and descriptor stores
  // ==========================================================================

  logic [ONU_WIDTH-1:0]       row_onu;
  logic [2:0]                 state_access;
  logic                       state_write;
  logic [STATE_ROW_WIDTH-1:0] state_row;
  logic                       desc_access;
  logic                       desc_write;
  logic [DESC_WIDTH-1:0]      desc_wdata;
  logic                       valid_write;
  logic                       valid_value;
  logic                       ring_state_valid;

  cpr_loop_state_store u_state_store (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .load_access      (load_access),
    .load_onu         (load_onu),
    .load_state_valid (load_state_valid),
    .writeback_access (writeback_access),
    .writeback_onu    (writeback_onu),
    .writeback_rows   ({freq, acc, taps}),
    .ring_access      (state_access),
    .ring_write       (state_write),
    .ring_onu         (row_onu),
    .ring_row         (state_row),
    .valid_write      (valid_write),
    .valid_value      (valid_value),
    .ring_state_valid (ring_state_valid),
    .rows             (state_rows)
  );

  cpr_loop_desc_store u_desc_store (
    .clk         (clk),
    .load_access (load_access),
    .load_onu    (load_onu),
    .ring_access (desc_access),
    .ring_write  (desc_write),
    .ring_onu    (row_onu),
    .ring_wdata  (desc_wdata),
    .descriptor  (descriptor)
  );

  // ==========================================================================
  // Core registers and ring node
  // ==========================================================================

  logic                      reg_req;
  logic                      reg_write;
  logic [REG_ADDR_WIDTH-1:0] reg_addr;
  logic [REG_DATA_WIDTH-1:0] reg_wdata;
  logic                      reg_ack;
  logic [REG_DATA_WIDTH-1:0] reg_rdata;
  logic                      reg_error;

  cpr_loop_regs u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n_q),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .unwrap_en        (unwrap_en),
    .lms_en           (lms_en),
    .correction_event (correction_event),
    .burst_busy       (load_access | writeback_access),
    .row_onu          (row_onu),
    .state_access     (state_access),
    .state_write      (state_write),
    .state_row        (state_row),
    .state_rows       (state_rows),
    .desc_access      (desc_access),
    .desc_write       (desc_write),
    .desc_wdata       (desc_wdata),
    .descriptor       (descriptor),
    .valid_write      (valid_write),
    .valid_value      (valid_value),
    .state_valid      (ring_state_valid)
  );

  cpr_ring_node #(
    .KIND (KIND_LOOP)
  ) u_ring_node (
    .clk            (clk),
    .rst_n          (core_rst_n_q),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_q),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_error      (reg_error)
  );

endmodule
