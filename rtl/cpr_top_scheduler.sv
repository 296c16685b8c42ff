// ============================================================================
// cpr_top_scheduler.sv
// Grant queue, grant rules and burst scheduler
// ============================================================================

module cpr_top_scheduler
  import cpr_pkg::GRANT_WIDTH;
  import cpr_pkg::GRANT_QUEUE_DEPTH;
  import cpr_pkg::DELAY_WIDTH;
  import cpr_pkg::LENGTH_WIDTH;
  import cpr_pkg::MIN_LEAD;
  import cpr_pkg::MIN_GAP;
  import cpr_pkg::ONU_WIDTH;
  import cpr_pkg::SYMBOLS;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [GRANT_WIDTH-1:0] grant_data,
  input  logic                   grant_valid,
  output logic                   grant_ready,
  output logic                   grant_drop,
  output logic                   grant_legal,

  output logic                   burst_load,
  output logic [ONU_WIDTH-1:0]   burst_onu,

  output logic                   beat_in_burst,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic                   beat_pilot,
  output logic [SYMBOLS-1:0]     beat_window,
  output logic [SYMBOLS-1:0]     beat_pilot_lane,
  output logic [ONU_WIDTH-1:0]   beat_onu
);

  localparam int DEPTH       = GRANT_QUEUE_DEPTH;
  localparam int COUNT_WIDTH = 8;
  localparam int SPAN_WIDTH  = 9;
  localparam int GAP_WIDTH   = 10;

  // Gap less the two cycles from acceptance to the counter, in symbols
  localparam int GAP_SYMBOLS = SYMBOLS * (MIN_GAP - 2);

  // Cycles to the first beat at which a burst is loaded and started
  localparam logic [COUNT_WIDTH-1:0] LOAD_COUNT  = 8'd7;
  localparam logic [COUNT_WIDTH-1:0] START_COUNT = 8'd1;

  // ==========================================================================
  // Grant rules, evaluated in the cycle of acceptance
  // ==========================================================================

  logic [DELAY_WIDTH-1:0]  pin_delay;
  logic [LENGTH_WIDTH-1:0] pin_length;
  logic [GRANT_WIDTH-1:0]  grant_q;
  logic [DELAY_WIDTH-1:0]  grant_delay;
  logic [LENGTH_WIDTH-1:0] grant_length;
  logic                    accept;
  logic                    lead_ok;
  logic                    length_ok;
  logic                    gap_ok;
  logic                    legal;
  logic [13:0]             gap_end;
  logic signed [14:0]      gap_margin;
  logic [GAP_WIDTH-1:0]    gap;

  logic                    accept_q;
  logic                    legal_q;
  logic                    legal_before_q;
  logic [GAP_WIDTH-1:0]    gap_end_q;
  logic [GAP_WIDTH-1:0]    gap_count_q;

  assign pin_delay  = grant_data[23:12];
  assign pin_length = grant_data[11:0];

  always_ff @(posedge clk) begin
    grant_q <= grant_data;
  end

  assign grant_delay  = grant_q[23:12];
  assign grant_length = grant_q[11:0];

  // The gap figure is how many cycles from now the next first beat must
  // wait. It saturates at zero, so it never wraps. In the cycle after a legal
  // grant it is (delay + length - 1) / 16 + 31 of that grant, and it then
  // counts down. The grant register, the registered sum and the counter give
  // it in turn, so that the late grant pins meet only a compare. The sum is
  // never below 30, so its first count needs no saturation.
  assign gap_end    = {2'b00, grant_delay} + {2'b00, grant_length} + 14'(GAP_SYMBOLS - 1);
  assign gap_margin = $signed({3'b000, pin_delay[11:4], 4'h0}) - $signed({3'b000, grant_delay})
                    - $signed({3'b000, grant_length}) - 15'(GAP_SYMBOLS);
  assign gap        = legal_before_q ? gap_end_q : gap_count_q;

  assign accept    = grant_valid & grant_ready;
  assign lead_ok   = pin_delay >= DELAY_WIDTH'(MIN_LEAD);
  assign length_ok = |pin_length;
  assign gap_ok    = legal_q ? ~gap_margin[14] : ({2'b00, pin_delay[11:4]} >= gap);
  assign legal     = accept & lead_ok & length_ok & gap_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept_q       <= 1'b0;
      legal_q        <= 1'b0;
      legal_before_q <= 1'b0;
      gap_count_q    <= '0;
    end else begin
      accept_q       <= accept;
      legal_q        <= legal;
      legal_before_q <= legal_q;
      if (legal_before_q) begin
        gap_count_q <= gap_end_q - 10'd1;
      end else if (gap_count_q != '0) begin
        gap_count_q <= gap_count_q - 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    gap_end_q <= gap_end[13:4];
  end

  assign grant_legal = legal_q;
  assign grant_drop  = accept_q & ~legal_q;

  // ==========================================================================
  // Queue
  // ==========================================================================

  logic [ONU_WIDTH-1:0]              grant_onu;
  logic [12:0]                       burst_end;

  logic [DEPTH-1:0]                  entry_valid_q;
  logic [DEPTH-1:0]                  entry_start_q;
  logic [DEPTH-1:0]                  entry_load_q;
  logic [DEPTH-1:0][COUNT_WIDTH-1:0] entry_count_q;
  logic [DEPTH-1:0][ONU_WIDTH-1:0]   entry_onu_q;
  logic [DEPTH-1:0][3:0]             entry_lane_q;
  logic [DEPTH-1:0][SPAN_WIDTH-1:0]  entry_span_q;
  logic [DEPTH-1:0][3:0]             entry_end_lane_q;
  logic [1:0]                        write_index_q;
  logic [2:0]                        used_q;
  logic                              release_q;
  logic                              head_start;
  logic                              load_now;

  assign grant_onu = grant_q[31:24];

  // Last symbol counted from the first beat
  assign burst_end = {9'd0, grant_delay[3:0]} + {1'b0, grant_length} - 13'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index_q <= '0;
    end else if (legal_q) begin
      write_index_q <= write_index_q + 2'd1;
    end
  end

  // Grants start in order and at least the gap apart, so the only entry that
  // reaches its load or start count is the oldest one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (!rst_n) begin
        entry_valid_q[i] <= 1'b0;
        entry_start_q[i] <= 1'b0;
        entry_load_q[i]  <= 1'b0;
      end else begin
        entry_start_q[i] <= entry_valid_q[i] & (entry_count_q[i] == START_COUNT + 8'd1);
        entry_load_q[i]  <= entry_valid_q[i] & (entry_count_q[i] == LOAD_COUNT + 8'd1);
        if (legal_q && write_index_q == 2'(i)) begin
          entry_valid_q[i] <= 1'b1;
        end else if (entry_start_q[i]) begin
          entry_valid_q[i] <= 1'b0;
        end
      end
    end
  end

  // Each entry counts down to its first beat. The count is read only while
  // the entry is valid.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (legal_q && write_index_q == 2'(i)) begin
        entry_count_q[i] <= grant_delay[11:4] - 8'd2;
      end else begin
        entry_count_q[i] <= entry_count_q[i] - 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (legal_q && write_index_q == 2'(i)) begin
        entry_onu_q[i]      <= grant_onu;
        entry_lane_q[i]     <= grant_delay[3:0];
        entry_span_q[i]     <= burst_end[12:4];
        entry_end_lane_q[i] <= burst_end[3:0];
      end
    end
  end

  assign head_start = |entry_start_q;
  assign load_now   = |entry_load_q;

  // Fields of the entry that loads or starts
  logic [ONU_WIDTH-1:0]  start_onu;
  logic [ONU_WIDTH-1:0]  load_onu;
  logic [3:0]            start_lane;
  logic [SPAN_WIDTH-1:0] start_span;
  logic [3:0]            start_end_lane;

  always_comb begin
    start_onu      = '0;
    load_onu       = '0;
    start_lane     = '0;
    start_span     = '0;
    start_end_lane = '0;
    for (int i = 0; i < DEPTH; i++) begin
      start_onu      = start_onu      | (entry_start_q[i] ? entry_onu_q[i]      : '0);
      load_onu       = load_onu       | (entry_load_q[i]  ? entry_onu_q[i]      : '0);
      start_lane     = start_lane     | (entry_start_q[i] ? entry_lane_q[i]     : '0);
      start_span     = start_span     | (entry_start_q[i] ? entry_span_q[i]     : '0);
      start_end_lane = start_end_lane | (entry_start_q[i] ? entry_end_lane_q[i] : '0);
    end
  end

  // An entry stays in use until its last beat has left stage 2
  logic [2:0] used_next;
  logic       used_full_q;
  logic       used_three_q;

  assign used_next = used_q + {2'b00, legal_q} - {2'b00, release_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q       <= '0;
      used_full_q  <= 1'b0;
      used_three_q <= 1'b0;
    end else begin
      used_q       <= used_next;
      used_full_q  <= used_next == 3'd4;
      used_three_q <= used_next == 3'd3;
    end
  end

  assign grant_ready = rst_n & ~used_full_q & ~(used_three_q & legal_q);

  // ==========================================================================
  // Burst load toward the loop
  // ==========================================================================

  logic                 burst_load_q;
  logic [ONU_WIDTH-1:0] burst_onu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_load_q <= 1'b0;
    end else begin
      burst_load_q <= load_now;
    end
  end

  always_ff @(posedge clk) begin
    burst_onu_q <= load_onu;
  end

  assign burst_load = burst_load_q;
  assign burst_onu  = burst_onu_q;

  // ==========================================================================
  // Burst in progress
  // ==========================================================================

  logic                  active_q;
  logic                  first_q;
  logic                  last_q;
  logic                  odd_q;
  logic [SPAN_WIDTH-1:0] remaining_q;
  logic [3:0]            lane_q;
  logic [3:0]            end_lane_q;
  logic [ONU_WIDTH-1:0]  onu_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q    <= 1'b0;
      first_q     <= 1'b0;
      last_q      <= 1'b0;
      odd_q       <= 1'b0;
      remaining_q <= '0;
    end else if (head_start) begin
      active_q    <= 1'b1;
      first_q     <= 1'b1;
      last_q      <= start_span == '0;
      odd_q       <= 1'b0;
      remaining_q <= start_span;
    end else if (active_q) begin
      active_q    <= ~last_q;
      first_q     <= 1'b0;
      last_q      <= remaining_q == 9'd1;
      odd_q       <= ~odd_q;
      remaining_q <= remaining_q - 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_start) begin
      lane_q     <= start_lane;
      end_lane_q <= start_end_lane;
      onu_q      <= start_onu;
    end
  end

  // ==========================================================================
  // Beat descriptor, aligned with stage 1
  // ==========================================================================

  logic [3:0]           low_lane;
  logic [3:0]           high_lane;
  logic                 pilot_position;
  logic [SYMBOLS-1:0]   window;
  logic [SYMBOLS-1:0]   pilot_lane;

  logic                 beat_in_burst_q;
  logic                 beat_first_q;
  logic                 beat_last_q;
  logic                 beat_pilot_q;
  logic [SYMBOLS-1:0]   beat_window_q;
  logic [SYMBOLS-1:0]   beat_pilot_lane_q;
  logic [ONU_WIDTH-1:0] beat_onu_q;

  assign low_lane       = first_q ? lane_q : 4'd0;
  assign high_lane      = last_q ? end_lane_q : 4'd15;
  assign pilot_position = active_q & ~odd_q & (~last_q | (lane_q <= end_lane_q));

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      window[k]     = active_q & (4'(k) >= low_lane) & (4'(k) <= high_lane);
      pilot_lane[k] = pilot_position & (4'(k) == lane_q);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_in_burst_q   <= 1'b0;
      beat_first_q      <= 1'b0;
      beat_last_q       <= 1'b0;
      beat_pilot_q      <= 1'b0;
      beat_window_q     <= '0;
      beat_pilot_lane_q <= '0;
      release_q         <= 1'b0;
    end else begin
      beat_in_burst_q   <= active_q;
      beat_first_q      <= active_q & first_q;
      beat_last_q       <= active_q & last_q;
      beat_pilot_q      <= pilot_position;
      beat_window_q     <= window;
      beat_pilot_lane_q <= pilot_lane;
      release_q         <= beat_last_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_onu_q <= active_q ? onu_q : '0;
  end

  assign beat_in_burst   = beat_in_burst_q;
  assign beat_first      = beat_first_q;
  assign beat_last       = beat_last_q;
  assign beat_pilot      = beat_pilot_q;
  assign beat_window     = beat_window_q;
  assign beat_pilot_lane = beat_pilot_lane_q;
  assign beat_onu        = beat_onu_q;

endmodule
