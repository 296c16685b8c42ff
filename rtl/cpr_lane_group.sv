// ============================================================================
// cpr_lane_group.sv
// Lane group partition: lanes, group sums, ring node
// ============================================================================

module cpr_lane_group
  import cpr_pkg::*;
#(
  localparam int PRODUCT_WIDTH = 20,
  localparam int LANE_PE_WIDTH = 16
) (
  input  logic                          clk,
  input  logic                          ring_clk,
  input  logic                          rst_n,
  input  logic                          ring_rst_n,

  input  logic [LANE_BUS_WIDTH-1:0]     lane_in_data,
  input  logic                          lane_in_valid,
  input  logic                          lane_in_pilot_beat,
  input  logic                          lane_in_last,
  input  logic [LANES-1:0]              lane_in_mask,
  input  logic [LANES-1:0]              lane_in_pilot,
  input  logic [3:0]                    lane_in_pilot_sym,

  output logic [LANE_BUS_WIDTH-1:0]     lane_out_data,

  output logic [PE_WIDTH-1:0]           grad_pe,
  output logic [CORR_BUS_WIDTH-1:0]     grad_corr,
  output logic [GRAD_BUS_WIDTH-1:0]     grad_g,
  output logic [QUAD_WIDTH-1:0]         grad_quad,
  output logic                          grad_valid,
  output logic                          grad_pilot,
  output logic                          grad_last,

  input  logic [TAP_BUS_WIDTH-1:0]      tap_h,
  input  logic [TRIG_WIDTH-1:0]         tap_cos,
  input  logic [TRIG_WIDTH-1:0]         tap_sin,
  input  logic                          tap_mod,
  input  logic                          tap_err_mode,
  input  logic [QUAD_WIDTH-1:0]         tap_quad,

  input  logic [RING_WIDTH-1:0]         ring_in_data,
  input  logic                          ring_in_frame,
  output logic [RING_WIDTH-1:0]         ring_out_data,
  output logic                          ring_out_frame,

  input  logic                          scan_en,
  input  logic [LANE_GROUP_SCAN_CHAINS-1:0] scan_in,
  output logic [LANE_GROUP_SCAN_CHAINS-1:0] scan_out
);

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
  // Port registers
  // ==========================================================================

  // Beat, cycle 0. The samples are held twice, one copy for each
  // polarization of the butterfly output, to halve the load on each bit.
  logic [1:0][LANE_BUS_WIDTH-1:0] sample_0_q;
  logic [3:0]                pilot_symbol_0_q;
  logic                      valid_0_q;
  logic                      pilot_beat_0_q;
  logic                      last_0_q;
  logic [LANES-1:0]          mask_0_q;
  logic [LANES-1:0]          pilot_0_q;

  always_ff @(posedge clk) begin
    sample_0_q[0]    <= lane_in_data;
    sample_0_q[1]    <= lane_in_data;
    pilot_symbol_0_q <= lane_in_pilot_sym;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      valid_0_q      <= 1'b0;
      pilot_beat_0_q <= 1'b0;
      last_0_q       <= 1'b0;
      mask_0_q       <= '0;
      pilot_0_q      <= '0;
    end else begin
      valid_0_q      <= lane_in_valid;
      pilot_beat_0_q <= lane_in_pilot_beat;
      last_0_q       <= lane_in_last;
      mask_0_q       <= lane_in_mask;
      pilot_0_q      <= lane_in_pilot;
    end
  end

  // Tap set, held in cycle 13
  logic [TAP_BUS_WIDTH-1:0] tap_h_q;
  logic [TRIG_WIDTH-1:0]    tap_cos_q;
  logic [TRIG_WIDTH-1:0]    tap_sin_q;
  logic                     tap_mod_q;
  logic                     tap_err_mode_q;
  logic [QUAD_WIDTH-1:0]    tap_quad_q;

  always_ff @(posedge clk) begin
    tap_h_q   <= tap_h;
    tap_cos_q <= tap_cos;
    tap_sin_q <= tap_sin;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      tap_mod_q      <= 1'b0;
      tap_err_mode_q <= 1'b0;
      tap_quad_q     <= '0;
    end else begin
      tap_mod_q      <= tap_mod;
      tap_err_mode_q <= tap_err_mode;
      tap_quad_q     <= tap_quad;
    end
  end

  // ==========================================================================
  // Beat flags and tap configuration along the pipeline
  // ==========================================================================

  // Configuration beside the lanes' tap copies
  logic                  modulation_0_q;
  logic                  err_mode_0_q;
  logic [QUAD_WIDTH-1:0] quad_0_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      modulation_0_q <= 1'b0;
      err_mode_0_q   <= 1'b0;
      quad_0_q       <= '0;
    end else begin
      modulation_0_q <= tap_mod_q;
      err_mode_0_q   <= tap_err_mode_q;
      quad_0_q       <= tap_quad_q;
    end
  end

  // Gradient enable per lane
  logic [LANES-1:0] gradient_enable_0;

  assign gradient_enable_0 = mask_0_q & (pilot_0_q | {LANES{err_mode_0_q & ~pilot_beat_0_q}});

  // Cycles 1 and 2
  logic                  valid_1_q;
  logic                  pilot_beat_1_q;
  logic                  last_1_q;
  logic [QUAD_WIDTH-1:0] quad_1_q;
  logic                  modulation_1_q;
  logic [LANES-1:0]      mask_1_q;
  logic [LANES-1:0]      pilot_1_q;
  logic [LANES-1:0]      gradient_enable_1_q;
  logic [3:0]            pilot_symbol_1_q;

  logic                  valid_2_q;
  logic                  pilot_beat_2_q;
  logic                  last_2_q;
  logic [QUAD_WIDTH-1:0] quad_2_q;
  logic                  modulation_2_q;
  logic [LANES-1:0]      mask_2_q;
  logic [LANES-1:0]      pilot_2_q;
  logic [LANES-1:0]      gradient_enable_2_q;
  logic [3:0]            pilot_symbol_2_q;

  always_ff @(posedge clk) begin
    pilot_symbol_1_q <= pilot_symbol_0_q;
    pilot_symbol_2_q <= pilot_symbol_1_q;
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      valid_1_q           <= 1'b0;
      pilot_beat_1_q      <= 1'b0;
      last_1_q            <= 1'b0;
      quad_1_q            <= '0;
      modulation_1_q      <= 1'b0;
      mask_1_q            <= '0;
      pilot_1_q           <= '0;
      gradient_enable_1_q <= '0;
      valid_2_q           <= 1'b0;
      pilot_beat_2_q      <= 1'b0;
      last_2_q            <= 1'b0;
      quad_2_q            <= '0;
      modulation_2_q      <= 1'b0;
      mask_2_q            <= '0;
      pilot_2_q           <= '0;
      gradient_enable_2_q <= '0;
    end else begin
      valid_1_q           <= valid_0_q;
      pilot_beat_1_q      <= pilot_beat_0_q;
      last_1_q            <= last_0_q;
      quad_1_q            <= quad_0_q;
      modulation_1_q      <= modulation_0_q;
      mask_1_q            <= mask_0_q;
      pilot_1_q           <= pilot_0_q;
      gradient_enable_1_q <= gradient_enable_0;
      valid_2_q           <= valid_1_q;
      pilot_beat_2_q      <= pilot_beat_1_q;
      last_2_q            <= last_1_q;
      quad_2_q            <= quad_1_q;
      modulation_2_q      <= modulation_1_q;
      mask_2_q            <= mask_1_q;
      pilot_2_q           <= pilot_1_q;
      gradient_enable_2_q <= gradient_enable_1_q;
    end
  end

  // Cycles 3 and 4, then the grad_ port registers
  logic                  valid_3_q;
  logic                  pilot_beat_3_q;
  logic                  last_3_q;
  logic [QUAD_WIDTH-1:0] quad_3_q;
  logic                  valid_4_q;
  logic                  pilot_beat_4_q;
  logic                  last_4_q;
  logic [QUAD_WIDTH-1:0] quad_4_q;
  logic                  grad_valid_q;
  logic                  grad_pilot_q;
  logic                  grad_last_q;
  logic [QUAD_WIDTH-1:0] grad_quad_q;

  always_ff @(posedge clk) begin
    if (!core_rst_n_q) begin
      valid_3_q      <= 1'b0;
      pilot_beat_3_q <= 1'b0;
      last_3_q       <= 1'b0;
      quad_3_q       <= '0;
      valid_4_q      <= 1'b0;
      pilot_beat_4_q <= 1'b0;
      last_4_q       <= 1'b0;
      quad_4_q       <= '0;
      grad_valid_q   <= 1'b0;
      grad_pilot_q   <= 1'b0;
      grad_last_q    <= 1'b0;
      grad_quad_q    <= '0;
    end else begin
      valid_3_q      <= valid_2_q;
      pilot_beat_3_q <= pilot_beat_2_q;
      last_3_q       <= last_2_q;
      quad_3_q       <= quad_2_q;
      valid_4_q      <= valid_3_q;
      pilot_beat_4_q <= pilot_beat_3_q;
      last_4_q       <= last_3_q;
      quad_4_q       <= quad_3_q;
      grad_valid_q   <= valid_4_q;
      grad_pilot_q   <= pilot_beat_4_q;
      grad_last_q    <= last_4_q;
      grad_quad_q    <= quad_4_q;
    end
  end

  assign grad_valid = grad_valid_q;
  assign grad_pilot = grad_pilot_q;
  assign grad_last  = grad_last_q;
  assign grad_quad  = grad_quad_q;

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES-1:0]                clip_3;
  logic [LANES*16*PRODUCT_WIDTH-1:0] product_4;
  logic [LANES*LANE_PE_WIDTH-1:0]    phase_error_4;
  logic [LANES*CORR_BUS_WIDTH-1:0]   correlation_4;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cpr_lane u_lane (
      .clk             (clk),
      .tap_h           (tap_h_q),
      .tap_cos         (tap_cos_q),
      .tap_sin         (tap_sin_q),
      .sample          ({sample_0_q[1][lane*SYMBOL_WIDTH +: SYMBOL_WIDTH], sample_0_q[0][lane*SYMBOL_WIDTH +: SYMBOL_WIDTH]}),
      .modulation      (modulation_2_q),
      .active          (mask_2_q[lane]),
      .pilot           (pilot_2_q[lane]),
      .gradient_enable (gradient_enable_2_q[lane]),
      .pilot_symbol    (pilot_symbol_2_q),
      .soft_symbol     (lane_out_data[lane*SYMBOL_WIDTH +: SYMBOL_WIDTH]),
      .clip            (clip_3[lane]),
      .product         (product_4[lane*16*PRODUCT_WIDTH +: 16*PRODUCT_WIDTH]),
      .phase_error     (phase_error_4[lane*LANE_PE_WIDTH +: LANE_PE_WIDTH]),
      .correlation     (correlation_4[lane*CORR_BUS_WIDTH +: CORR_BUS_WIDTH])
    );
  end

  // ==========================================================================
  // Group sums, cycle 4
  // ==========================================================================

  cpr_lane_reduce u_reduce (
    .clk         (clk),
    .product     (product_4),
    .phase_error (phase_error_4),
    .correlation (correlation_4),
    .grad_pe     (grad_pe),
    .grad_corr   (grad_corr),
    .grad_g      (grad_g)
  );

  // ==========================================================================
  // Ring node and core registers
  // ==========================================================================

  logic                      reg_req;
  logic                      reg_write;
  logic [REG_ADDR_WIDTH-1:0] reg_addr;
  logic [REG_DATA_WIDTH-1:0] reg_wdata;
  logic                      reg_ack;
  logic [REG_DATA_WIDTH-1:0] reg_rdata;
  logic                      reg_error;

  cpr_ring_node #(
    .KIND (KIND_LANE_GROUP)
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

  cpr_lane_regs u_regs (
    .clk       (clk),
    .rst_n     (core_rst_n_q),
    .clip      (clip_3),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .reg_error (reg_error)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
