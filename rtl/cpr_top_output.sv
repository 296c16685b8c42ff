// ============================================================================
// cpr_top_output.sv
// Beat tag delay, output assembler and output register
// ============================================================================

module cpr_top_output
  import cpr_pkg::SYMBOLS;
  import cpr_pkg::SYMBOL_WIDTH;
  import cpr_pkg::SYMBOL_BUS_WIDTH;
  import cpr_pkg::ONU_WIDTH;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        output_rst_n,

  input  logic [ONU_WIDTH-1:0]        beat_onu,
  input  logic                        tag_valid,
  input  logic                        tag_first,
  input  logic                        tag_last,
  input  logic [SYMBOLS-1:0]          tag_mask,
  input  logic [SYMBOLS-1:0]          tag_pilot,
  input  logic [SYMBOL_BUS_WIDTH-1:0] egress_data,

  output logic [SYMBOL_BUS_WIDTH-1:0] sym_out_data,
  output logic                        sym_out_valid,
  output logic                        sym_out_first,
  output logic                        sym_out_last,
  output logic [ONU_WIDTH-1:0]        sym_out_onu,
  output logic [SYMBOLS-1:0]          sym_out_mask,
  output logic [SYMBOLS-1:0]          sym_out_pilot
);

  // Tag: {pilot, mask, onu, last, first, valid}
  localparam int DELAY = 6;

  typedef struct packed {
    logic [SYMBOLS-1:0]   pilot;
    logic [SYMBOLS-1:0]   mask;
    logic [ONU_WIDTH-1:0] onu;
    logic                 last;
    logic                 first;
    logic                 valid;
  } tag_t;

  // ONU tag, stage 2
  logic [ONU_WIDTH-1:0] onu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      onu_q <= '0;
    end else begin
      onu_q <= beat_onu;
    end
  end

  // Stages 3 to 8
  tag_t                 tag_in;
  tag_t [DELAY-1:0]     tag_q;

  assign tag_in = '{pilot: tag_pilot, mask: tag_mask, onu: onu_q, last: tag_last, first: tag_first,
                    valid: tag_valid};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_q <= '0;
    end else begin
      tag_q <= {tag_q[DELAY-2:0], tag_in};
    end
  end

  // Output assembler, stage 8
  logic [SYMBOL_BUS_WIDTH-1:0] data_q;

  always_ff @(posedge clk) begin
    data_q <= egress_data;
  end

  // Output register, stage 9. It takes the reset one register earlier than
  // the rest of the top, so every output reads 0 in each cycle in which the
  // top's own reset is active.
  tag_t                        tag_out;
  logic [SYMBOLS-1:0]          lane_enable;
  logic [SYMBOL_BUS_WIDTH-1:0] out_data_q;
  tag_t                        out_tag_q;

  assign tag_out     = tag_q[DELAY-1];
  assign lane_enable = tag_out.mask & {SYMBOLS{output_rst_n}};

  always_ff @(posedge clk) begin
    for (int k = 0; k < SYMBOLS; k++) begin
      out_data_q[k*SYMBOL_WIDTH +: SYMBOL_WIDTH] <= lane_enable[k] ? data_q[k*SYMBOL_WIDTH +: SYMBOL_WIDTH] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!output_rst_n) begin
      out_tag_q <= '0;
    end else begin
      out_tag_q <= tag_out;
    end
  end

  assign sym_out_data  = out_data_q;
  assign sym_out_valid = out_tag_q.valid;
  assign sym_out_first = out_tag_q.first;
  assign sym_out_last  = out_tag_q.last;
  assign sym_out_onu   = out_tag_q.onu;
  assign sym_out_mask  = out_tag_q.mask;
  assign sym_out_pilot = out_tag_q.pilot;

endmodule
