// ============================================================================
// cpr_top_pilot_gen.sv
// Pilot symbol sequence from the burst seed
// ============================================================================

module cpr_top_pilot_gen
  import cpr_pkg::SEED_WIDTH;
  import cpr_pkg::LFSR_WIDTH;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [SEED_WIDTH-1:0] desc_seed,
  input  logic                  desc_valid,
  input  logic                  beat_pilot,
  output logic [3:0]            pilot_symbol
);

  logic [SEED_WIDTH-1:0] seed_q;
  logic                  seed_valid_q;
  logic [LFSR_WIDTH-1:0] lfsr_q;
  logic [3:0]            bits;

  // Descriptor input register
  always_ff @(posedge clk) begin
    seed_q <= desc_seed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seed_valid_q <= 1'b0;
    end else begin
      seed_valid_q <= desc_valid;
    end
  end

  // Four steps a pilot position: X in-phase, X quadrature, Y in-phase, Y quadrature
  assign bits[0] = lfsr_q[14] ^ lfsr_q[13];
  assign bits[1] = lfsr_q[13] ^ lfsr_q[12];
  assign bits[2] = lfsr_q[12] ^ lfsr_q[11];
  assign bits[3] = lfsr_q[11] ^ lfsr_q[10];

  always_ff @(posedge clk) begin
    if (seed_valid_q) begin
      lfsr_q <= {seed_q, 3'b101};
    end else if (beat_pilot) begin
      lfsr_q <= {lfsr_q[10:0], bits[0], bits[1], bits[2], bits[3]};
    end
  end

  assign pilot_symbol = bits;

endmodule
