// ============================================================================
// cpr_loop_burst.sv
// Burst load, running window and write-back sequencing
// ============================================================================

module cpr_loop_burst
  import cpr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 burst_load,
  input  logic [ONU_WIDTH-1:0] burst_onu,
  input  logic                 last_beat,

  output logic                 load_access,
  output logic [ONU_WIDTH-1:0] load_onu,
  output logic                 load_apply,
  output logic                 update,
  output logic                 writeback_access,
  output logic [ONU_WIDTH-1:0] burst_onu_held
);

  // Port registers, cycle tB-8
  logic                 load_q;
  logic [ONU_WIDTH-1:0] onu_q;

  always_ff @(posedge clk) begin
    onu_q <= burst_onu;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Load read at tB-8, state taken at tB-7, updates from tB-6 to the cycle
  // of the last beat's update, write-back two cycles after that.
  logic                 apply_q;
  logic                 window_q;
  logic                 finish_q;
  logic                 writeback_q;
  logic [ONU_WIDTH-1:0] burst_onu_q;
  logic                 window_end;

  assign window_end = window_q & last_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q      <= 1'b0;
      apply_q     <= 1'b0;
      window_q    <= 1'b0;
      finish_q    <= 1'b0;
      writeback_q <= 1'b0;
    end else begin
      load_q      <= burst_load;
      apply_q     <= load_q;
      finish_q    <= window_end;
      writeback_q <= finish_q;
      if (apply_q) begin
        window_q <= 1'b1;
      end else if (window_end) begin
        window_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_q) begin
      burst_onu_q <= onu_q;
    end
  end

  assign load_access      = load_q;
  assign load_onu         = onu_q;
  assign load_apply       = apply_q;
  assign update           = window_q;
  assign writeback_access = writeback_q;
  assign burst_onu_held   = burst_onu_q;

endmodule
