// ============================================================================
// cpr_loop_tap_rotate.sv
// Tap set rotation into one group's tap port
// ============================================================================

module cpr_loop_tap_rotate
  import cpr_pkg::*;
#(
  localparam int TAPS_WIDTH   = 8 * STATE_TAP_WIDTH,
  localparam int COPIES       = 4,
  localparam int BYTE_WIDTH   = 8,
  localparam int HALF_WIDTH   = BYTE_WIDTH + TRIG_WIDTH,
  localparam int SUM_WIDTH    = STATE_TAP_WIDTH + TRIG_WIDTH + 1,
  localparam int ROUND_SHIFT  = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Cycle 10
  input  logic [TAPS_WIDTH-1:0]         taps,
  input  logic [COPIES*TRIG_WIDTH-1:0]  cosine,
  input  logic [COPIES*TRIG_WIDTH-1:0]  sine,
  input  logic [QUAD_WIDTH-1:0]         quad,
  input  logic                          modulation,
  input  logic                          err_mode,

  // Tap port registers, cycle 12
  output logic [TAP_BUS_WIDTH-1:0]      tap_h,
  output logic [TRIG_WIDTH-1:0]         tap_cos,
  output logic [TRIG_WIDTH-1:0]         tap_sin,
  output logic [QUAD_WIDTH-1:0]         tap_quad,
  output logic                          tap_mod,
  output logic                          tap_err_mode
);

  localparam logic [SUM_WIDTH-1:0]           ROUND_HALF   = SUM_WIDTH'(2**(ROUND_SHIFT-1));
  localparam int                             SCALED_WIDTH = SUM_WIDTH - ROUND_SHIFT;
  localparam logic signed [SCALED_WIDTH-1:0] TAP_MAX      = SCALED_WIDTH'(2**(TAP_WIDTH-1) - 1);
  localparam logic signed [SCALED_WIDTH-1:0] TAP_MIN      = -SCALED_WIDTH'(2**(TAP_WIDTH-1));

  // ==========================================================================
  // Byte products, cycle 10
  // ==========================================================================

  // Each tap is split into its signed upper byte and unsigned lower byte,
  // h*c = (h_high*c << 8) + h_low*c. The two short products fit the cycle
  // where one 16x10 product does not; the rest of the sum waits for cycle 11.
  function automatic logic signed [HALF_WIDTH-1:0] high_product(input logic [STATE_TAP_WIDTH-1:0] tap,
                                                                input logic [TRIG_WIDTH-1:0]      trig);
    return $signed(tap[STATE_TAP_WIDTH-1 -: BYTE_WIDTH]) * $signed(trig);
  endfunction

  function automatic logic signed [HALF_WIDTH-1:0] low_product(input logic [STATE_TAP_WIDTH-1:0] tap,
                                                               input logic [TRIG_WIDTH-1:0]      trig);
    return $signed({1'b0, tap[BYTE_WIDTH-1:0]}) * $signed(trig);
  endfunction

  // Per complex tap: h_i*c, h_q*s, h_q*c, h_i*s, each as high and low part
  logic [HALF_WIDTH-1:0]        product [4][8];
  logic [4*8*HALF_WIDTH-1:0]    product_11_q;
  logic [TRIG_WIDTH-1:0]        cosine_11_q;
  logic [TRIG_WIDTH-1:0]        sine_11_q;
  logic [QUAD_WIDTH-1:0]        quad_11_q;
  logic                         modulation_11_q;
  logic                         err_mode_11_q;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      logic [STATE_TAP_WIDTH-1:0] tap_i;
      logic [STATE_TAP_WIDTH-1:0] tap_q;
      logic [TRIG_WIDTH-1:0]      tap_cosine;
      logic [TRIG_WIDTH-1:0]      tap_sine;
      tap_i      = taps[(2*tap)*STATE_TAP_WIDTH +: STATE_TAP_WIDTH];
      tap_q      = taps[(2*tap+1)*STATE_TAP_WIDTH +: STATE_TAP_WIDTH];
      tap_cosine = cosine[tap*TRIG_WIDTH +: TRIG_WIDTH];
      tap_sine   = sine[tap*TRIG_WIDTH +: TRIG_WIDTH];
      product[tap][0] = high_product(tap_i, tap_cosine);
      product[tap][1] = low_product(tap_i, tap_cosine);
      product[tap][2] = high_product(tap_q, tap_sine);
      product[tap][3] = low_product(tap_q, tap_sine);
      product[tap][4] = high_product(tap_q, tap_cosine);
      product[tap][5] = low_product(tap_q, tap_cosine);
      product[tap][6] = high_product(tap_i, tap_sine);
      product[tap][7] = low_product(tap_i, tap_sine);
    end
  end

  always_ff @(posedge clk) begin
    for (int tap = 0; tap < 4; tap++) begin
      for (int term = 0; term < 8; term++) begin
        product_11_q[(8*tap+term)*HALF_WIDTH +: HALF_WIDTH] <= product[tap][term];
      end
    end
    cosine_11_q <= cosine[0 +: TRIG_WIDTH];
    sine_11_q   <= sine[0 +: TRIG_WIDTH];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quad_11_q       <= '0;
      modulation_11_q <= 1'b0;
      err_mode_11_q   <= 1'b0;
    end else begin
      quad_11_q       <= quad;
      modulation_11_q <= modulation;
      err_mode_11_q   <= err_mode;
    end
  end

  // ==========================================================================
  // Sums, rounding and saturation, cycle 11
  // ==========================================================================

  function automatic logic [SUM_WIDTH-1:0] place(input logic [HALF_WIDTH-1:0] value,
                                                 input int                    shift);
    return SUM_WIDTH'($signed(value)) << shift;
  endfunction

  function automatic logic [HALF_WIDTH-1:0] term(input int tap, input int index);
    return product_11_q[(8*tap+index)*HALF_WIDTH +: HALF_WIDTH];
  endfunction

  // rot_i = h_i*c + h_q*s, rot_q = h_q*c - h_i*s, exact in 27 bits
  logic signed [SUM_WIDTH-1:0]    rotated [8];
  logic signed [SCALED_WIDTH-1:0] scaled  [8];
  logic [TAP_BUS_WIDTH-1:0]       tap_next;

  always_comb begin
    for (int tap = 0; tap < 4; tap++) begin
      rotated[2*tap]   = $signed(place(term(tap, 0), BYTE_WIDTH) + place(term(tap, 1), 0)
                       + place(term(tap, 2), BYTE_WIDTH) + place(term(tap, 3), 0)
                       + ROUND_HALF);
      rotated[2*tap+1] = $signed(place(term(tap, 4), BYTE_WIDTH) + place(term(tap, 5), 0)
                       - place(term(tap, 6), BYTE_WIDTH) - place(term(tap, 7), 0)
                       + ROUND_HALF);
    end
    for (int part = 0; part < 8; part++) begin
      scaled[part] = SCALED_WIDTH'(rotated[part] >>> ROUND_SHIFT);
      if (scaled[part] > TAP_MAX) begin
        tap_next[part*TAP_WIDTH +: TAP_WIDTH] = TAP_MAX[TAP_WIDTH-1:0];
      end else if (scaled[part] < TAP_MIN) begin
        tap_next[part*TAP_WIDTH +: TAP_WIDTH] = TAP_MIN[TAP_WIDTH-1:0];
      end else begin
        tap_next[part*TAP_WIDTH +: TAP_WIDTH] = scaled[part][TAP_WIDTH-1:0];
      end
    end
  end

  // ==========================================================================
  // Tap port registers
  // ==========================================================================

  logic [TAP_BUS_WIDTH-1:0] tap_h_q;
  logic [TRIG_WIDTH-1:0]    tap_cos_q;
  logic [TRIG_WIDTH-1:0]    tap_sin_q;
  logic [QUAD_WIDTH-1:0]    tap_quad_q;
  logic                     tap_mod_q;
  logic                     tap_err_mode_q;

  always_ff @(posedge clk) begin
    tap_h_q   <= tap_next;
    tap_cos_q <= cosine_11_q;
    tap_sin_q <= sine_11_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_quad_q     <= '0;
      tap_mod_q      <= 1'b0;
      tap_err_mode_q <= 1'b0;
    end else begin
      tap_quad_q     <= quad_11_q;
      tap_mod_q      <= modulation_11_q;
      tap_err_mode_q <= err_mode_11_q;
    end
  end

  assign tap_h        = tap_h_q;
  assign tap_cos      = tap_cos_q;
  assign tap_sin      = tap_sin_q;
  assign tap_quad     = tap_quad_q;
  assign tap_mod      = tap_mod_q;
  assign tap_err_mode = tap_err_mode_q;

endmodule
