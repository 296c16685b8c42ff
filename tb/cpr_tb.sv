// ============================================================================
// cpr_tb.sv
// Self-checking top-level testbench of the port tracker
// ============================================================================
`timescale 1ns/1ps

module cpr_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int          STIM_BITS        = 548;
  localparam int          EXPECT_BITS      = 556;
  localparam int          SYMBOLS          = 16;
  localparam int          LATENCY          = 9;
  localparam real         DRIVE_NS         = 0.1;
  localparam real         SAMPLE_LEAD_NS   = 0.05;
  localparam real         RING_PERIOD_NS   = 4.0;
  localparam real         RING_START_NS    = 2.377;
  localparam real         RING_RESET_NS    = 20.0;
  localparam int          CORE_RESET_MIN   = 32;
  localparam int          RING_RESET_MIN   = 5;
  localparam int          RESET_SETTLE     = 64;
  localparam int          TIMED_LIMIT      = 400;
  localparam int          RING_TIMEOUT     = 200;
  localparam int          READY_TRIES      = 20;
  localparam int          REPORT_LIMIT     = 8;
  localparam int          ERROR_PRINT      = 60;
  localparam logic [23:0] START_SETUP      = 24'hFFFFFF;
  localparam logic [23:0] START_POST       = 24'hFFFFFE;
  localparam int          EDGE_HISTORY     = 1024;
  localparam int          RING_HISTORY     = 64;

  // register map
  localparam logic [2:0]  HOP_TOP          = 3'd0;
  localparam logic [2:0]  HOP_LOOP         = 3'd5;
  localparam logic [7:0]  ADDR_ID          = 8'h00;
  localparam logic [7:0]  ADDR_GRANT_DROPS = 8'h01;
  localparam logic [7:0]  ADDR_BURSTS      = 8'h02;
  localparam logic [7:0]  ADDR_CLIP_COUNT  = 8'h01;
  localparam logic [7:0]  ADDR_LOOP_CTRL   = 8'h01;
  localparam logic [7:0]  ADDR_ONU_SEL     = 8'h02;
  localparam logic [7:0]  ADDR_DESC        = 8'h03;
  localparam logic [7:0]  ADDR_STATE_A_LO  = 8'h04;
  localparam logic [7:0]  ADDR_STATE_VALID = 8'h0A;
  localparam logic [7:0]  ADDR_CORRECTIONS = 8'h0B;
  localparam logic [31:0] LOOP_CTRL_RESET  = 32'h0000_0003;

  // ring status codes
  localparam logic [1:0]  STATUS_REQUEST   = 2'd0;
  localparam logic [1:0]  STATUS_DONE      = 2'd1;
  localparam logic [1:0]  STATUS_NOT_READY = 2'd2;

  // transfer outcomes
  localparam int          XFER_DONE        = 0;
  localparam int          XFER_LOST        = 1;
  localparam int          XFER_TIMEOUT     = 2;

  // idle symbol traffic
  localparam int          VALID_LOW        = 0;
  localparam int          VALID_RANDOM     = 1;
  localparam int          VALID_FULL_SCALE = 2;

  // clip window bursts
  localparam int          CLIP_STAGE       = 6;
  localparam int          CLIP_BEATS       = 255;
  localparam int          CLIP_DELAY       = 256;
  localparam int          CLIP_MARGIN      = 24;
  localparam logic [7:0]  CLIP_ONU         = 8'hC7;
  localparam logic [31:0] CLIP_DESC        = 32'h0A43_35C1;
  localparam logic [31:0] CLIP_LOOP_CTRL   = 32'h0000_0000;
  localparam logic [15:0] CLIP_TAP         = 16'h7FFF;

  // ==========================================================================
  // Types
  // ==========================================================================
  typedef struct packed {
    logic [23:0] start;
    logic [3:0]  code;
    logic [3:0]  status;
    logic [3:0]  hop;
    logic [3:0]  spare;
    logic [7:0]  address;
    logic [31:0] data;
  } ring_op_t;

  typedef struct packed {
    logic [31:0] data;
    logic [7:0]  address;
    logic [1:0]  spare;
    logic [1:0]  status;
    logic        write;
    logic [2:0]  hop;
  } packet_t;

  typedef struct packed {
    logic [63:0] first_symbol;
    logic [63:0] length;
    logic [63:0] first_beat;
    logic [63:0] last_beat;
    logic [7:0]  onu;
  } burst_t;

  typedef struct packed {
    logic        known;
    logic        valid;
    logic        first;
    logic        last;
    logic [7:0]  onu;
    logic [15:0] mask;
    logic [15:0] pilot;
  } beat_t;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ring_rst_n     = 1'b0;
  logic [511:0] sym_in_data    = '0;
  logic         sym_in_valid   = 1'b0;
  wire  [511:0] sym_out_data;
  wire          sym_out_valid;
  wire          sym_out_first;
  wire          sym_out_last;
  wire  [7:0]   sym_out_onu;
  wire  [15:0]  sym_out_mask;
  wire  [15:0]  sym_out_pilot;
  logic [31:0]  grant_data     = '0;
  logic         grant_valid    = 1'b0;
  wire          grant_ready;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_frame  = 1'b0;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_en        = 1'b0;
  logic [41:0]  scan_in        = '0;
  wire  [41:0]  scan_out;

  cpr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .sym_in_data    (sym_in_data),
    .sym_in_valid   (sym_in_valid),
    .sym_out_data   (sym_out_data),
    .sym_out_valid  (sym_out_valid),
    .sym_out_first  (sym_out_first),
    .sym_out_last   (sym_out_last),
    .sym_out_onu    (sym_out_onu),
    .sym_out_mask   (sym_out_mask),
    .sym_out_pilot  (sym_out_pilot),
    .grant_data     (grant_data),
    .grant_valid    (grant_valid),
    .grant_ready    (grant_ready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  real    period_ns          = 0.714;
  real    clock_high_ns      = 0.357;
  real    clock_low_ns       = 0.357;
  real    sample_delay_ns    = 0.514;
  int     core_reset_cycles  = CORE_RESET_MIN;
  string  case_name          = "";
  string  phase              = "start";
  bit     ring_resets_on     = 1'b0;
  bit     core_reset_ring_on = 1'b0;
  bit     reset_together_on  = 1'b0;
  int     error_count        = 0;
  string  first_failure      = "";

  // case vectors
  logic [31:0]            count_words [int];
  logic [STIM_BITS-1:0]   stim        [int];
  logic [EXPECT_BITS-1:0] expected    [int];
  logic [79:0]            op_words    [int];
  int                     stream_length = 0;
  int                     op_count      = 0;
  ring_op_t               setup_ops [$];
  ring_op_t               timed_ops [$];
  ring_op_t               post_ops  [$];
  int                     timed_index [$];
  int                     reset_lines [$];

  // core cycle bookkeeping
  longint cyc                 = -1;
  logic [15:0] pin_history    = '1;
  logic [63:0] active_history = '1;
  logic [15:0] valid_history  = '0;
  bit     core_live           = 1'b0;
  bit     core_active         = 1'b1;

  // core drive requests
  logic         drive_rst_n         = 1'b0;
  logic [31:0]  drive_grant_data    = '0;
  logic         drive_grant_valid   = 1'b0;
  int           drive_valid_mode    = VALID_LOW;

  // stream
  bit     stream_request      = 1'b0;
  bit     stream_active       = 1'b0;
  bit     stream_finished     = 1'b0;
  int     stream_index        = 0;
  longint stream_base         = 0;
  real    stream_start_ns     = 0.0;
  real    stream_end_ns       = 0.0;
  int     mismatch_cycles     = 0;
  longint first_counted_beat  = -1;
  longint last_counted_beat   = -1;
  longint counted_beats       = 0;

  // grant handshakes
  longint accept_count        = 0;
  longint last_accept_cycle   = -1;

  // burst predictor
  burst_t bursts [$];
  bit     have_previous       = 1'b0;
  longint previous_last_beat  = 0;
  int     predicted_bursts    = 0;
  int     predicted_drops     = 0;
  beat_t  predicted [64];
  int     predict_mismatches  = 0;

  // ring bookkeeping
  longint ring_cyc            = -1;
  logic [15:0] ring_pin_history    = '1;
  bit     ring_reset_seen     = 1'b0;
  logic [63:0] ring_active_history = '1;
  bit     ring_live           = 1'b0;
  bit     ring_pending        = 1'b0;
  bit     ring_got            = 1'b0;
  bit     ring_lost           = 1'b0;
  packet_t ring_response      = '0;
  longint ring_response_cycle = 0;
  longint ring_response_clock = 0;
  longint ring_sent_cycle     = 0;
  longint ring_send_count     = 0;
  logic [47:0] rx_bytes       = '0;
  int     rx_count            = 0;
  bit     together_request    = 1'b0;
  int     together_pulses     = 0;

  // ring reset sweeps: a read alone (fits between timed operations), then a write and a read
  int     read_sweep_next     = 0;
  int     read_sweep_last     = -1;
  longint read_sweep_budget   = 300;
  int     read_sweep_done     = 0;
  int     read_sweep_streamed = 0;
  bit     onu_sel_known       = 1'b0;
  logic [31:0] onu_sel_value  = '0;
  longint onu_sel_resets      = 0;
  longint core_reset_cycles_seen = 0;
  int     sweep_next          = 0;
  int     sweep_last          = -1;
  int     sweep_done          = 0;
  logic [31:0] sweep_restored = '0;
  int     sweep_lost          = 0;
  int     sweep_survived      = 0;

  // clock edge times, for the crossing windows
  real    clk_edge_ns     [EDGE_HISTORY];
  real    ring_edge_ns    [RING_HISTORY];
  longint ring_edge_cycle [RING_HISTORY];

  // clip window phase
  bit         clip_window_on = 1'b0;
  bit         clip_record_on = 1'b0;
  logic [3:0] clip_groups [longint];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic string stamp();
    return $sformatf("%0.3f ns, clk %0d, ring %0d", $realtime, cyc, ring_cyc);
  endfunction

  function automatic void fail(input string text);
    error_count++;
    if (first_failure == "") begin
      first_failure = $sformatf("[%s] (%s) %s", phase, stamp(), text);
    end
    if (error_count <= ERROR_PRINT) begin
      $display("ERROR [%s] (%s) %s", phase, stamp(), text);
    end else if (error_count == ERROR_PRINT + 1) begin
      $display("ERROR further errors are counted but not printed");
    end
  endfunction

  function automatic void note(input string text);
    $display("NOTE  [%s] (%s) %s", phase, stamp(), text);
  endfunction

  function automatic logic [31:0] id_value(input logic [2:0] hop);
    logic [7:0] kind;
    kind = (hop == 3'd0) ? 8'd0 : ((hop <= 3'd4) ? 8'd1 : 8'd2);
    return {8'h43, 8'h50, kind, 8'h01};
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin : core_clock
    #1.0;
    forever begin
      clk = 1'b1;
      #(clock_high_ns);
      clk = 1'b0;
      #(clock_low_ns);
    end
  end

  initial begin : ring_clock
    #(RING_START_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // ==========================================================================
  // Core cycle: drive 100 ps after the edge, check just before the next edge
  // ==========================================================================
  initial begin : core_cycle
    forever begin
      @(posedge clk);
      cyc = cyc + 1;
      clk_edge_ns[cyc % EDGE_HISTORY] = $realtime;
      #(DRIVE_NS);
      drive_core();
      #(sample_delay_ns);
      sample_core();
    end
  end

  task automatic core_step();
    @(posedge clk);
    #(SAMPLE_LEAD_NS);
  endtask

  function automatic void drive_core();
    logic [STIM_BITS-1:0] line;
    if (!stream_active && stream_request) begin
      stream_request  = 1'b0;
      stream_active   = 1'b1;
      stream_index    = 0;
      stream_base     = cyc;
      stream_start_ns = $realtime - DRIVE_NS;
    end
    if (stream_active) begin
      line         = stim[stream_index];
      sym_in_data  = line[511:0];
      sym_in_valid = line[512];
      grant_data   = line[544:513];
      grant_valid  = line[545];
      if (reset_together_on && rst_n === 1'b1 && line[546] === 1'b0) begin
        ring_rst_n       = 1'b0;
        together_request = 1'b1;
      end
      rst_n = line[546];
    end else begin
      for (int k = 0; k < SYMBOLS; k++) begin
        sym_in_data[32*k +: 32] = $urandom;
      end
      case (drive_valid_mode)
        VALID_RANDOM: sym_in_valid = ($urandom_range(0, 3) != 0);
        VALID_FULL_SCALE: begin
          sym_in_valid = 1'b1;
          for (int k = 0; k < 4 * SYMBOLS; k++) begin
            sym_in_data[8*k +: 8] = $urandom_range(0, 1) ? 8'h7F : 8'h80;
          end
        end
        default:      sym_in_valid = 1'b0;
      endcase
      grant_data  = drive_grant_data;
      grant_valid = drive_grant_valid;
      rst_n       = drive_rst_n;
    end
  endfunction

  function automatic void sample_core();
    longint t;
    bit     accepted;
    beat_t  beat;
    t = cyc;

    // Reset view: the internal reset is active iff the pin was low 2, 3 or 4 cycles ago. Nothing is judged
    // before the first reset has reached the design.
    pin_history    = {pin_history[14:0], rst_n === 1'b1};
    core_active    = !pin_history[2] || !pin_history[3] || !pin_history[4];
    active_history = {active_history[62:0], core_active};
    valid_history  = {valid_history[14:0], sym_in_valid === 1'b1};
    if (core_active) begin
      core_reset_cycles_seen++;
    end else if (core_reset_cycles_seen > 0) begin
      core_live = 1'b1;
    end

    // no handshake in reset
    if (core_active && grant_ready !== 1'b0) begin
      fail($sformatf("grant_ready is %b while the core reset is active", grant_ready));
    end

    if (core_live) begin
      check_core_outputs();
    end

    // burst predictor
    if (core_active) begin
      bursts.delete();
      have_previous    = 1'b0;
      predicted_bursts = 0;
      predicted_drops  = 0;
    end
    accepted = (grant_valid === 1'b1) && (grant_ready === 1'b1);
    if (accepted) begin
      accept_count++;
      last_accept_cycle = t;
      if (!core_active) begin
        predictor_accept(t, grant_data);
      end
    end
    beat = predict_beat(t, sym_in_valid === 1'b1);
    beat.known = core_live;
    predicted[t & 63] = beat;
    if (clip_record_on) begin
      record_clips(t, beat);
    end
    if (t >= LATENCY) begin
      check_prediction(t);
    end
    while (bursts.size() > 0 && longint'(bursts[0].last_beat) + 2 < t) begin
      void'(bursts.pop_front());
    end

    // stream comparison
    if (stream_active) begin
      compare_stream();
    end
  endfunction

  // ==========================================================================
  // Output checks that need no model
  // ==========================================================================
  function automatic void check_core_outputs();
    logic [31:0] lane;
    if ($isunknown({sym_out_valid, sym_out_first, sym_out_last, sym_out_onu, sym_out_mask, sym_out_pilot,
                    grant_ready})) begin
      fail($sformatf("unknown control output: valid %b first %b last %b onu %h mask %h pilot %h grant_ready %b",
                     sym_out_valid, sym_out_first, sym_out_last, sym_out_onu, sym_out_mask, sym_out_pilot,
                     grant_ready));
      return;
    end
    if ($isunknown(sym_out_data)) begin
      fail("unknown bits on sym_out_data");
    end
    if (sym_out_valid !== (|sym_out_mask)) begin
      fail($sformatf("sym_out_valid %b disagrees with sym_out_mask %h", sym_out_valid, sym_out_mask));
    end
    if ((sym_out_pilot & ~sym_out_mask) != 16'h0) begin
      fail($sformatf("sym_out_pilot %h flags lanes outside sym_out_mask %h", sym_out_pilot, sym_out_mask));
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      lane = sym_out_data[32*k +: 32];
      if (!sym_out_mask[k] && lane !== 32'h0) begin
        fail($sformatf("sym_out_data lane %0d is %h while the lane is inactive", k, lane));
      end
    end

    // west-to-east latency: a valid output needs a valid input 9 cycles earlier
    if (sym_out_valid === 1'b1 && !valid_history[LATENCY]) begin
      fail("sym_out_valid is 1 but sym_in_valid was 0 nine cycles earlier");
    end

    // outputs stay quiet inside the reset window
    if (active_history[0] && active_history[1] && active_history[2]) begin
      if ({sym_out_valid, sym_out_first, sym_out_last, sym_out_onu, sym_out_mask, sym_out_pilot} != '0) begin
        fail($sformatf("output flags during core reset: valid %b first %b last %b onu %h mask %h pilot %h",
                       sym_out_valid, sym_out_first, sym_out_last, sym_out_onu, sym_out_mask, sym_out_pilot));
      end
    end
  endfunction

  // ==========================================================================
  // Burst predictor: grant rules and positional beat flags
  // ==========================================================================
  function automatic void predictor_accept(input longint c, input logic [31:0] grant);
    longint delay;
    longint length;
    longint first_symbol;
    longint first_beat;
    longint last_beat;
    burst_t burst;
    delay        = longint'(grant[23:12]);
    length       = longint'(grant[11:0]);
    first_symbol = 16 * c + delay;
    first_beat   = first_symbol >>> 4;
    last_beat    = (first_symbol + length - 1) >>> 4;
    if (delay >= 256 && length >= 1 && (!have_previous || first_beat >= previous_last_beat + 32)) begin
      burst.first_symbol = first_symbol;
      burst.length       = length;
      burst.first_beat   = first_beat;
      burst.last_beat    = last_beat;
      burst.onu          = grant[31:24];
      bursts.push_back(burst);
      have_previous      = 1'b1;
      previous_last_beat = last_beat;
      if (predicted_bursts < 65535) begin
        predicted_bursts++;
      end
    end else if (predicted_drops < 65535) begin
      predicted_drops++;
    end
  endfunction

  function automatic beat_t predict_beat(input longint t, input bit in_valid);
    beat_t  beat;
    longint symbol;
    longint first_symbol;
    longint last_symbol;
    beat = '0;
    foreach (bursts[i]) begin
      first_symbol = longint'(bursts[i].first_symbol);
      last_symbol  = first_symbol + longint'(bursts[i].length) - 1;
      if (t >= longint'(bursts[i].first_beat) && t <= longint'(bursts[i].last_beat)) begin
        beat.onu   = bursts[i].onu;
        beat.first = (t == longint'(bursts[i].first_beat));
        beat.last  = (t == longint'(bursts[i].last_beat));
        for (int k = 0; k < SYMBOLS; k++) begin
          symbol = 16 * t + k;
          if (in_valid && symbol >= first_symbol && symbol <= last_symbol) begin
            beat.mask[k]  = 1'b1;
            beat.pilot[k] = ((symbol - first_symbol) % 32) == 0;
          end
        end
      end
    end
    beat.valid = |beat.mask;
    return beat;
  endfunction

  function automatic void check_prediction(input longint t);
    beat_t beat;
    string text;
    beat = predicted[(t - LATENCY) & 63];

    // skip beats whose pipeline met a core reset
    if (!beat.known || active_history[LATENCY + 2:0] != '0) begin
      return;
    end
    text = "";
    if (sym_out_valid !== beat.valid) begin
      text = {text, $sformatf(" valid %b/%b", sym_out_valid, beat.valid)};
    end
    if (sym_out_first !== beat.first) begin
      text = {text, $sformatf(" first %b/%b", sym_out_first, beat.first)};
    end
    if (sym_out_last !== beat.last) begin
      text = {text, $sformatf(" last %b/%b", sym_out_last, beat.last)};
    end
    if (sym_out_onu !== beat.onu) begin
      text = {text, $sformatf(" onu %h/%h", sym_out_onu, beat.onu)};
    end
    if (sym_out_mask !== beat.mask) begin
      text = {text, $sformatf(" mask %h/%h", sym_out_mask, beat.mask)};
    end
    if (sym_out_pilot !== beat.pilot) begin
      text = {text, $sformatf(" pilot %h/%h", sym_out_pilot, beat.pilot)};
    end
    if (text != "") begin
      predict_mismatches++;
      if (predict_mismatches <= REPORT_LIMIT) begin
        fail($sformatf("beat of cycle %0d at the output disagrees with the grant rules (got/predicted):%s",
                       t - LATENCY, text));
      end else begin
        error_count++;
      end
    end
  endfunction

  // ==========================================================================
  // Stream comparison and throughput
  // ==========================================================================
  function automatic void compare_stream();
    logic [EXPECT_BITS-1:0] got;
    logic [EXPECT_BITS-1:0] want;
    bit     match;
    longint beat;
    got   = {grant_ready, sym_out_pilot, sym_out_mask, sym_out_onu, sym_out_last, sym_out_first, sym_out_valid,
             sym_out_data};
    want  = expected[stream_index];
    match = (got === want);
    if (!match) begin
      mismatch_cycles++;
      if (mismatch_cycles <= REPORT_LIMIT) begin
        report_mismatch(got, want);
      end
    end

    // throughput: a valid beat counts when its output 9 cycles later matched
    if (stream_index >= LATENCY && valid_history[LATENCY]) begin
      beat = stream_index - LATENCY;
      if (first_counted_beat < 0) begin
        first_counted_beat = beat;
      end
      last_counted_beat = beat;
      if (match) begin
        counted_beats++;
      end
    end

    stream_index++;
    if (stream_index == stream_length) begin
      stream_active   = 1'b0;
      stream_finished = 1'b1;
      drive_rst_n     = rst_n;
      stream_end_ns   = $realtime + SAMPLE_LEAD_NS;
    end
  endfunction

  function automatic void report_mismatch(input logic [EXPECT_BITS-1:0] got, input logic [EXPECT_BITS-1:0] want);
    string text;
    int    lanes;
    text  = "";
    lanes = 0;
    if (got[555] !== want[555]) text = {text, $sformatf(" grant_ready %b/%b", got[555], want[555])};
    if (got[512] !== want[512]) text = {text, $sformatf(" sym_out_valid %b/%b", got[512], want[512])};
    if (got[513] !== want[513]) text = {text, $sformatf(" sym_out_first %b/%b", got[513], want[513])};
    if (got[514] !== want[514]) text = {text, $sformatf(" sym_out_last %b/%b", got[514], want[514])};
    if (got[522:515] !== want[522:515]) begin
      text = {text, $sformatf(" sym_out_onu %h/%h", got[522:515], want[522:515])};
    end
    if (got[538:523] !== want[538:523]) begin
      text = {text, $sformatf(" sym_out_mask %h/%h", got[538:523], want[538:523])};
    end
    if (got[554:539] !== want[554:539]) begin
      text = {text, $sformatf(" sym_out_pilot %h/%h", got[554:539], want[554:539])};
    end
    for (int k = 0; k < SYMBOLS; k++) begin
      if (got[32*k +: 32] !== want[32*k +: 32]) begin
        lanes++;
        if (lanes <= 4) begin
          text = {text, $sformatf(" sym_out_data lane %0d %h/%h", k, got[32*k +: 32], want[32*k +: 32])};
        end
      end
    end
    if (lanes > 4) begin
      text = {text, $sformatf(" and %0d more data lanes", lanes - 4)};
    end
    $display("MISMATCH stream cycle %0d (clk %0d, %0.3f ns), got/expected:%s", stream_index, cyc, $realtime,
             text);
    if (first_failure == "") begin
      first_failure = $sformatf("[%s] case %s stream cycle %0d differs from expect.hex:%s", phase, case_name,
                                stream_index, text);
    end
  endfunction

  // ==========================================================================
  // Ring cycle: sample 100 ps before the next edge, assemble responses
  // ==========================================================================
  initial begin : ring_cycle
    forever begin
      @(posedge ring_clk);
      ring_cyc = ring_cyc + 1;
      ring_edge_ns[ring_cyc % RING_HISTORY]    = $realtime;
      ring_edge_cycle[ring_cyc % RING_HISTORY] = ring_cyc;
      #(RING_PERIOD_NS - DRIVE_NS);
      sample_ring();
    end
  end

  task automatic ring_step();
    @(posedge ring_clk);
    #(DRIVE_NS);
  endtask

  function automatic void sample_ring();
    bit active;
    ring_pin_history    = {ring_pin_history[14:0], ring_rst_n === 1'b1};
    active              = !ring_pin_history[2] || !ring_pin_history[3] || !ring_pin_history[4];
    ring_active_history = {ring_active_history[62:0], active};
    if (active) begin
      ring_reset_seen = 1'b1;
    end else if (ring_reset_seen) begin
      ring_live = 1'b1;
    end
    if (!ring_live) begin
      return;
    end

    if ($isunknown(ring_out_frame) || (ring_out_frame === 1'b1 && $isunknown(ring_out_data))) begin
      fail($sformatf("unknown ring output: frame %b data %h", ring_out_frame, ring_out_data));
    end

    // nothing leaves the ring while its reset is active
    if (ring_active_history[2:0] == 3'b111 && ring_out_frame !== 1'b0) begin
      fail($sformatf("ring_out_frame is %b during the ring reset", ring_out_frame));
    end

    // a reset clears every node: the transfer in flight is lost
    if (ring_active_history[1:0] == 2'b11) begin
      rx_count = 0;
      if (ring_pending) begin
        ring_pending = 1'b0;
        ring_lost    = 1'b1;
      end
      return;
    end

    if (ring_out_frame === 1'b1) begin
      if (rx_count == 6) begin
        fail("ring response longer than 6 bytes (no idle byte after the packet)");
      end else begin
        rx_bytes[8*rx_count +: 8] = ring_out_data;
        rx_count++;
        if (rx_count == 6) begin
          deliver_response(packet_t'(rx_bytes));
        end
      end
    end else begin
      if (rx_count > 0 && rx_count < 6) begin
        fail($sformatf("ring response cut after %0d bytes", rx_count));
      end
      rx_count = 0;
    end
  endfunction

  function automatic void deliver_response(input packet_t packet);
    if (ring_pending) begin
      ring_pending        = 1'b0;
      ring_got            = 1'b1;
      ring_response       = packet;
      ring_response_cycle = ring_cyc;
      ring_response_clock = cyc;
    end else begin
      fail($sformatf("unexpected ring packet: hop %0d write %b status %0d address %h data %h",
                     packet.hop, packet.write, packet.status, packet.address, packet.data));
    end
  endfunction

  // ==========================================================================
  // Ring master: one packet outstanding
  // ==========================================================================
  task automatic ring_send(input packet_t packet, input bit wants_response);
    for (int i = 0; i < 6; i++) begin
      ring_step();
      if (i == 0) begin
        ring_sent_cycle = ring_cyc;
        ring_send_count++;
        if (wants_response) begin
          ring_got     = 1'b0;
          ring_lost    = 1'b0;
          ring_pending = 1'b1;
        end
      end
      ring_in_frame = 1'b1;
      ring_in_data  = packet[8*i +: 8];
    end
    ring_step();
    ring_in_frame = 1'b0;
    ring_in_data  = 8'($urandom);
  endtask

  task automatic ring_xfer(input logic write, input logic [2:0] hop, input logic [7:0] address,
                           input logic [31:0] data, output int result, output packet_t response);
    packet_t request;
    int      waited;
    request         = '0;
    request.hop     = hop;
    request.write   = write;
    request.status  = STATUS_REQUEST;
    request.address = address;
    request.data    = data;
    ring_send(request, 1'b1);
    waited = 0;
    while (!ring_got && !ring_lost && waited < RING_TIMEOUT) begin
      ring_step();
      waited++;
    end
    response = ring_response;
    if (ring_got) begin
      result = XFER_DONE;
    end else if (ring_lost) begin
      result = XFER_LOST;
    end else begin
      result       = XFER_TIMEOUT;
      ring_pending = 1'b0;
    end
  endtask

  // Each node takes one off the hop of a request it passes on, so the answering node sees hop 0 and keeps it.
  // A request that no node took has passed all six nodes.
  function automatic bit header_ok(input packet_t response, input logic write, input logic [2:0] hop,
                                   input logic [7:0] address, input string what);
    logic [2:0] want_hop;
    want_hop = (response.status === STATUS_REQUEST) ? hop - 3'd6 : 3'd0;
    if (response.hop !== want_hop || response.write !== write || response.spare !== 2'b00 ||
        response.address !== address) begin
      fail($sformatf("%s: response header hop %0d write %b spare %b address %h, sent hop %0d write %b address %h",
                     what, response.hop, response.write, response.spare, response.address, hop, write, address));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // a transfer that must end with status done
  task automatic ring_access(input logic write, input logic [2:0] hop, input logic [7:0] address,
                             input logic [31:0] data, input string what, output logic [31:0] value,
                             output bit ok);
    int      result;
    packet_t response;
    ok    = 1'b0;
    value = '0;
    ring_xfer(write, hop, address, data, result, response);
    if (result != XFER_DONE) begin
      fail($sformatf("%s: ring transfer %s", what, result == XFER_LOST ? "lost" : "timed out"));
    end else if (header_ok(response, write, hop, address, what)) begin
      if (response.status !== STATUS_DONE) begin
        fail($sformatf("%s: status %0d, expected done", what, response.status));
      end else if (write && response.data !== data) begin
        fail($sformatf("%s: write echo %h, expected %h", what, response.data, data));
      end else begin
        ok    = 1'b1;
        value = response.data;
      end
    end
  endtask

  task automatic ring_write(input logic [2:0] hop, input logic [7:0] address, input logic [31:0] data,
                            input string what);
    logic [31:0] value;
    bit          ok;
    ring_access(1'b1, hop, address, data, what, value, ok);
  endtask

  task automatic ring_read_check(input logic [2:0] hop, input logic [7:0] address, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    bit          ok;
    ring_access(1'b0, hop, address, 32'h0, what, value, ok);
    if (ok && value !== want) begin
      fail($sformatf("%s: read %h, expected %h", what, value, want));
    end
  endtask

  // read a core register, waiting out the not-ready answers that follow a core reset
  task automatic ring_read_ready(input logic [2:0] hop, input logic [7:0] address, input string what,
                                 output logic [31:0] value, output bit ok);
    int      result;
    packet_t response;
    ok    = 1'b0;
    value = '0;
    for (int i = 0; i < READY_TRIES && !ok; i++) begin
      ring_xfer(1'b0, hop, address, 32'h0, result, response);
      if (result != XFER_DONE) begin
        fail($sformatf("%s: ring transfer %s", what, result == XFER_LOST ? "lost" : "timed out"));
        return;
      end
      if (!header_ok(response, 1'b0, hop, address, what)) begin
        return;
      end
      if (response.status === STATUS_DONE) begin
        ok    = 1'b1;
        value = response.data;
      end else if (response.status !== STATUS_NOT_READY) begin
        fail($sformatf("%s: status %0d, expected done or not ready", what, response.status));
        return;
      end else begin
        repeat (4) ring_step();
      end
    end
    if (!ok) begin
      fail($sformatf("%s: still not ready after %0d reads", what, READY_TRIES));
    end
  endtask

  task automatic read_ready_check(input logic [2:0] hop, input logic [7:0] address, input logic [31:0] want,
                                  input string what);
    logic [31:0] value;
    bit          ok;
    ring_read_ready(hop, address, what, value, ok);
    if (ok && value !== want) begin
      fail($sformatf("%s: read %h, expected %h", what, value, want));
    end
  endtask

  task automatic check_ids(input string what);
    for (int hop = 0; hop <= 5; hop++) begin
      ring_read_check(3'(hop), ADDR_ID, id_value(3'(hop)), $sformatf("%s: ID of hop %0d", what, hop));
    end
  endtask

  // ==========================================================================
  // Resets driven by the bench
  // ==========================================================================

  // ring reset at its minimum length, starting at the current ring step
  task automatic ring_reset_pulse(output longint first_free);
    longint start;
    ring_rst_n = 1'b0;
    start      = ring_cyc;
    repeat (RING_RESET_MIN) ring_step();
    ring_rst_n = 1'b1;
    first_free = start + RING_RESET_MIN + 4;
  endtask

  // core reset at its minimum length, starting at the next clk cycle
  task automatic core_reset_pulse(output longint start, output longint first_free);
    core_step();
    drive_rst_n = 1'b0;
    start       = cyc;
    repeat (core_reset_cycles) core_step();
    drive_rst_n = 1'b1;
    first_free  = start + core_reset_cycles + 4;
  endtask

  task automatic wait_ring_cycle(input longint target);
    while (ring_cyc < target) begin
      ring_step();
    end
  endtask

  // ring reset started together with a core reset of the stream
  initial begin : together_pulse
    forever begin
      wait (together_request);
      together_request = 1'b0;
      together_pulses++;
      #(RING_RESET_NS);
      ring_step();
      ring_rst_n = 1'b1;
    end
  end

  // ==========================================================================
  // Case operations
  // ==========================================================================
  task automatic run_case_op(input ring_op_t op, input int number, input bit timed);
    int          result;
    packet_t     response;
    logic        write;
    logic [31:0] sent;
    longint      start_clock;
    int          pulses;
    string       what;
    write = (op.code == 4'd0);
    sent  = write ? op.data : 32'h0;
    what  = $sformatf("ring op %0d (%s hop %0d address %h)", number, write ? "write" : "read", op.hop,
                      op.address);
    if (op.code > 4'd1 || op.hop > 4'd7 || op.status > 4'd3) begin
      fail($sformatf("%s: malformed ring.hex entry %h", what, op));
      return;
    end
    start_clock = stream_base + longint'(op.start);
    pulses      = together_pulses;
    ring_xfer(write, op.hop[2:0], op.address, sent, result, response);
    if (result == XFER_LOST && together_pulses != pulses) begin
      note($sformatf("%s was lost to the ring reset pulsed with a core reset; issued again", what));
      timed = 1'b0;
      ring_xfer(write, op.hop[2:0], op.address, sent, result, response);
    end
    if (result != XFER_DONE) begin
      fail($sformatf("%s: ring transfer %s", what, result == XFER_LOST ? "lost" : "timed out"));
      return;
    end
    if (!header_ok(response, write, op.hop[2:0], op.address, what)) begin
      return;
    end
    if (response.status !== op.status[1:0]) begin
      fail($sformatf("%s: status %0d, expected %0d (data %h)", what, response.status, op.status, response.data));
    end else if (response.status === STATUS_DONE || write) begin
      if (response.data !== op.data) begin
        fail($sformatf("%s: data %h, expected %h", what, response.data, op.data));
      end
    end else if (response.status === STATUS_REQUEST && response.data !== sent) begin
      fail($sformatf("%s: unanswered request came back with data %h, sent %h", what, response.data, sent));
    end
    if (write && op.hop == 4'd5 && op.address == ADDR_ONU_SEL && response.status === STATUS_DONE) begin
      onu_sel_known  = 1'b1;
      onu_sel_value  = {24'h0, op.data[7:0]};
      onu_sel_resets = core_reset_cycles_seen;
    end
    if (timed && ring_response_clock - start_clock > TIMED_LIMIT) begin
      fail($sformatf("%s: completed %0d clk cycles after its start cycle %0d (limit %0d)", what,
                     ring_response_clock - start_clock, op.start, TIMED_LIMIT));
    end
  endtask

  function automatic void count_sweep_result(input int result);
    if (result == XFER_LOST) begin
      sweep_lost++;
    end else if (result == XFER_DONE) begin
      sweep_survived++;
    end
  endfunction

  // ==========================================================================
  // Ring reset sweep: a ring reset in each ring cycle of a write and a read
  // ==========================================================================
  task automatic sweep_step();
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit          ok;
    bit          write_landed;
    int          result;
    packet_t     response;
    longint      first_free;
    longint      sent_before;
    longint      span;
    int          offset;

    ring_access(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, "sweep: ONU_SEL before", old_value, ok);
    if (!ok) begin
      sweep_last = -2;
      return;
    end
    new_value = {24'h0, ~old_value[7:0]};

    // first pass: measure the write and read without a reset
    if (sweep_last == -1) begin
      ring_write(HOP_LOOP, ADDR_ONU_SEL, new_value, "sweep: ONU_SEL write");
      span = ring_sent_cycle;
      ring_read_check(HOP_LOOP, ADDR_ONU_SEL, new_value, "sweep: ONU_SEL read");
      span       = ring_response_cycle - span;
      sweep_last = int'(span) + 1;
      ring_write(HOP_LOOP, ADDR_ONU_SEL, old_value, "sweep: ONU_SEL restore");
      sweep_restored = old_value;
      note($sformatf("ring reset sweep: write and read take %0d ring cycles, offsets 0 to %0d", span, sweep_last));
      return;
    end

    offset       = sweep_next;
    write_landed = 1'b0;
    sent_before  = ring_send_count;
    fork
      begin : pattern
        ring_xfer(1'b1, HOP_LOOP, ADDR_ONU_SEL, new_value, result, response);
        count_sweep_result(result);
        if (result == XFER_DONE && header_ok(response, 1'b1, HOP_LOOP, ADDR_ONU_SEL, "sweep: write")) begin
          if (response.status !== STATUS_DONE || response.data !== new_value) begin
            fail($sformatf("sweep offset %0d: write answered status %0d data %h", offset, response.status,
                           response.data));
          end
          write_landed = 1'b1;

          // the read goes out unless the reset has started before its first byte
          if (ring_cyc + 1 <= ring_sent_cycle + offset) begin
            ring_xfer(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, result, response);
            count_sweep_result(result);
            if (result == XFER_DONE && header_ok(response, 1'b0, HOP_LOOP, ADDR_ONU_SEL, "sweep: read")) begin
              if (response.status !== STATUS_DONE || response.data !== new_value) begin
                fail($sformatf("sweep offset %0d: read answered status %0d data %h, expected %h", offset,
                               response.status, response.data, new_value));
              end
            end
          end
        end
        if (result == XFER_TIMEOUT) begin
          fail($sformatf("sweep offset %0d: transfer timed out", offset));
        end
      end
      begin : pulse
        wait (ring_send_count != sent_before);
        repeat (offset) ring_step();
        ring_reset_pulse(first_free);
      end
    join

    // the first ring cycle after the reset: a read through the crossing
    wait_ring_cycle(first_free - 1);
    ring_access(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, $sformatf("sweep offset %0d: first read", offset), value, ok);
    if (ring_sent_cycle != first_free) begin
      fail($sformatf("sweep offset %0d: first read left at ring cycle %0d, not %0d", offset, ring_sent_cycle,
                     first_free));
    end
    if (ok) begin
      if (write_landed && value !== new_value) begin
        fail($sformatf("sweep offset %0d: ONU_SEL %h after a completed write of %h", offset, value, new_value));
      end else if (value !== old_value && value !== new_value) begin
        fail($sformatf("sweep offset %0d: ONU_SEL %h, neither old %h nor new %h", offset, value, old_value,
                       new_value));
      end
    end
    check_ids($sformatf("sweep offset %0d", offset));
    ring_write(HOP_LOOP, ADDR_ONU_SEL, old_value, "sweep: ONU_SEL restore");
    sweep_restored = old_value;
    sweep_done++;
    sweep_next++;
  endtask

  function automatic bit sweep_open();
    return ring_resets_on && sweep_last != -2 && (sweep_last == -1 || sweep_next <= sweep_last);
  endfunction

  // A read of ONU_SEL with a ring reset at one offset, then a read in the first ring cycle after the reset.
  // Nothing is written, so the timed operations of the case see the registers as the case left them. Between
  // timed operations the second read is left out to keep the step short; the next timed operation then shows
  // that the ring has recovered.
  task automatic read_sweep_step(input bit read_after);
    int          result;
    packet_t     response;
    longint      first_free;
    longint      sent_before;
    longint      start_clock;
    longint      span;
    int          offset;
    logic [31:0] value;
    bit          ok;

    start_clock = cyc;
    if (!onu_sel_known || onu_sel_resets != core_reset_cycles_seen || read_sweep_last == -1) begin
      ring_access(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, "read sweep: ONU_SEL", value, ok);
      if (!ok) begin
        read_sweep_last = -2;
        return;
      end
      onu_sel_known  = 1'b1;
      onu_sel_value  = value;
      onu_sel_resets = core_reset_cycles_seen;
      if (read_sweep_last == -1) begin
        span            = ring_response_cycle - ring_sent_cycle;
        read_sweep_last = int'(span) + 1;
        read_sweep_budget = (cyc - start_clock) * 3 / 2 + 60;
        note($sformatf("ring reset sweep: a loop register read takes %0d ring cycles, offsets 0 to %0d", span,
                       read_sweep_last));
      end
      return;
    end

    offset      = read_sweep_next;
    sent_before = ring_send_count;
    fork
      begin : read_under_reset
        ring_xfer(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, result, response);
        count_sweep_result(result);
        if (result == XFER_TIMEOUT) begin
          fail($sformatf("read sweep offset %0d: transfer timed out", offset));
        end else if (result == XFER_DONE &&
                     header_ok(response, 1'b0, HOP_LOOP, ADDR_ONU_SEL, "read sweep: read")) begin
          if (response.status !== STATUS_DONE || response.data !== onu_sel_value) begin
            fail($sformatf("read sweep offset %0d: read answered status %0d data %h, expected %h", offset,
                           response.status, response.data, onu_sel_value));
          end
        end
      end
      begin : ring_pulse
        wait (ring_send_count != sent_before);
        repeat (offset) ring_step();
        ring_reset_pulse(first_free);
      end
    join
    wait_ring_cycle(first_free - 1);
    if (read_after) begin
      ring_read_check(HOP_LOOP, ADDR_ONU_SEL, onu_sel_value, $sformatf("read sweep offset %0d: first read", offset));
      if (ring_sent_cycle != first_free) begin
        fail($sformatf("read sweep offset %0d: first read left at ring cycle %0d, not %0d", offset, ring_sent_cycle,
                       first_free));
      end
    end
    read_sweep_budget = (cyc - start_clock) * 5 / 4 + 20;
    read_sweep_done++;
    read_sweep_next++;
  endtask

  function automatic bit read_sweep_open();
    return ring_resets_on && read_sweep_last != -2 && (read_sweep_last == -1 || read_sweep_next <= read_sweep_last);
  endfunction

  // a read sweep step fits before the next timed operation and clear of resets in the stimulus
  function automatic bit sweep_fits(input int next_op);
    longint now;
    longint horizon;
    now     = cyc - stream_base;
    horizon = now + read_sweep_budget;
    if (next_op < timed_ops.size() && longint'(timed_ops[next_op].start) <= horizon) begin
      return 1'b0;
    end
    foreach (reset_lines[i]) begin
      if (longint'(reset_lines[i]) >= now - 8 && longint'(reset_lines[i]) <= horizon + 8) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Stream phase ring traffic
  // ==========================================================================
  task automatic stream_ring();
    int next_op;
    next_op = 0;
    wait (stream_active || stream_finished);
    while (next_op < timed_ops.size() || (read_sweep_open() && !stream_finished)) begin
      if (next_op < timed_ops.size() && cyc - stream_base >= longint'(timed_ops[next_op].start)) begin
        run_case_op(timed_ops[next_op], timed_index[next_op], 1'b1);
        next_op++;
      end else if (read_sweep_open() && !stream_finished && sweep_fits(next_op)) begin
        read_sweep_step(1'b0);
      end else begin
        core_step();
      end
    end
  endtask

  // ==========================================================================
  // Core reset during a ring access, in each ring cycle of the transfer
  // ==========================================================================
  task automatic read_counters(input logic [31:0] want, input bit check, input string what);
    logic [31:0] value;
    bit          ok;
    string       text;
    text = "";
    ring_access(1'b0, HOP_TOP, ADDR_GRANT_DROPS, 32'h0, {what, " GRANT_DROPS"}, value, ok);
    text = {text, $sformatf(" GRANT_DROPS %0d", value)};
    if (check && ok && value !== want) fail($sformatf("%s: GRANT_DROPS %h, expected %h", what, value, want));
    ring_access(1'b0, HOP_TOP, ADDR_BURSTS, 32'h0, {what, " BURSTS"}, value, ok);
    text = {text, $sformatf(" BURSTS %0d", value)};
    if (check && ok && value !== want) fail($sformatf("%s: BURSTS %h, expected %h", what, value, want));
    for (int group = 1; group <= 4; group++) begin
      ring_access(1'b0, 3'(group), ADDR_CLIP_COUNT, 32'h0, {what, " CLIP_COUNT"}, value, ok);
      text = {text, $sformatf(" CLIP_COUNT%0d %0d", group - 1, value)};
      if (check && ok && value !== want) begin
        fail($sformatf("%s: CLIP_COUNT of group %0d %h, expected %h", what, group - 1, value, want));
      end
    end
    ring_access(1'b0, HOP_LOOP, ADDR_CORRECTIONS, 32'h0, {what, " CORRECTIONS"}, value, ok);
    text = {text, $sformatf(" CORRECTIONS %0d", value)};
    if (check && ok && value !== want) fail($sformatf("%s: CORRECTIONS %h, expected %h", what, value, want));
    note({what, ":", text});
  endtask

  task automatic phase_core_reset_ring();
    int          result;
    packet_t     response;
    longint      span;
    longint      sent_before;
    longint      start;
    longint      first_free;
    logic        write;
    logic [31:0] data;
    bit          ok;
    int          last_offset;
    int          answered_done;
    int          answered_not_ready;
    string       what;
    phase              = "core reset during ring access";
    answered_done      = 0;
    answered_not_ready = 0;

    // baseline transfer
    ring_write(HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0002, "baseline LOOP_CTRL write");
    span        = ring_response_cycle - ring_sent_cycle;
    last_offset = int'(span) + 1;
    note($sformatf("a loop register write takes %0d ring cycles, offsets 0 to %0d", span, last_offset));
    read_counters(32'h0, 1'b0, "counters before");

    for (int offset = 0; offset <= last_offset; offset++) begin
      ring_write(HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0000, "prepare LOOP_CTRL");
      ring_write(HOP_LOOP, ADDR_ONU_SEL, 32'h0000_00A5, "prepare ONU_SEL");
      ring_write(HOP_LOOP, ADDR_STATE_VALID, 32'h0000_0001, "prepare STATE_VALID");

      write = (offset % 2) == 0;
      what  = $sformatf("offset %0d %s", offset, write ? "LOOP_CTRL write" : "ONU_SEL read");
      sent_before = ring_send_count;
      fork
        begin : access
          if (write) begin
            ring_xfer(1'b1, HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0002, result, response);
          end else begin
            ring_xfer(1'b0, HOP_LOOP, ADDR_ONU_SEL, 32'h0, result, response);
          end
        end
        begin : pulse
          wait (ring_send_count != sent_before);
          repeat (offset) ring_step();
          core_reset_pulse(start, first_free);
        end
      join

      // the access completes: done or not ready, never hangs
      if (result != XFER_DONE) begin
        fail($sformatf("%s: ring transfer %s during core reset", what, result == XFER_LOST ? "lost" : "hung"));
      end else if (header_ok(response, write, HOP_LOOP, write ? ADDR_LOOP_CTRL : ADDR_ONU_SEL, what)) begin
        if (response.status === STATUS_DONE) begin
          answered_done++;
        end else if (response.status === STATUS_NOT_READY) begin
          answered_not_ready++;
        end
        if (response.status !== STATUS_DONE && response.status !== STATUS_NOT_READY) begin
          fail($sformatf("%s: status %0d", what, response.status));
        end else if (write && response.data !== 32'h0000_0002) begin
          fail($sformatf("%s: write echo %h", what, response.data));
        end else if (!write && response.status === STATUS_DONE && response.data !== 32'h0000_00A5 &&
                     response.data !== 32'h0) begin
          fail($sformatf("%s: read %h, expected a5 or the reset value 0", what, response.data));
        end
      end

      // Every register is back at its reset value. A write that was answered done may also have landed after
      // the reset, when the reset ended before the request had reached its node.
      while (cyc < first_free + 4) core_step();
      if (write && result == XFER_DONE && response.status === STATUS_DONE) begin
        ring_read_ready(HOP_LOOP, ADDR_LOOP_CTRL, {what, ": LOOP_CTRL after reset"}, data, ok);
        if (ok && data !== LOOP_CTRL_RESET && data !== 32'h0000_0002) begin
          fail($sformatf("%s: LOOP_CTRL after reset %h, expected the reset value 3 or the written 2", what, data));
        end
      end else begin
        read_ready_check(HOP_LOOP, ADDR_LOOP_CTRL, LOOP_CTRL_RESET, {what, ": LOOP_CTRL after reset"});
      end
      ring_read_check(HOP_LOOP, ADDR_ONU_SEL, 32'h0, {what, ": ONU_SEL after reset"});
      ring_write(HOP_LOOP, ADDR_ONU_SEL, 32'h0000_00A5, "select ONU a5");
      ring_read_check(HOP_LOOP, ADDR_STATE_VALID, 32'h0, {what, ": STATE_VALID of ONU a5 after reset"});
      if (offset == 0) begin
        read_counters(32'h0, 1'b1, "counters after core reset");
      end
    end
    note($sformatf("accesses across a core reset: %0d answered done, %0d not ready", answered_done,
                   answered_not_ready));
    phase_nodes_in_core_reset();
  endtask

  // ==========================================================================
  // Every node while the core reset is held: core registers answer not ready
  // ==========================================================================
  task automatic node_in_core_reset(input logic write, input logic [2:0] hop, input logic [7:0] address,
                                    input logic [31:0] data);
    int      result;
    packet_t response;
    string   kind;
    string   what;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    what = $sformatf("%s of hop %0d address %h in core reset", kind, hop, address);
    ring_xfer(write, hop, address, data, result, response);
    if (result != XFER_DONE) begin
      fail($sformatf("%s: ring transfer %s", what, result == XFER_LOST ? "lost" : "timed out"));
    end else if (header_ok(response, write, hop, address, what)) begin
      if (response.status !== STATUS_NOT_READY) begin
        fail($sformatf("%s: status %0d, expected not ready", what, response.status));
      end else if (response.data !== (write ? data : 32'h0)) begin
        fail($sformatf("%s: data %h, expected %h", what, response.data, write ? data : 32'h0));
      end
    end
  endtask

  task automatic phase_nodes_in_core_reset();
    longint      start;
    logic [7:0]  address;
    phase = "every node in core reset";
    core_step();
    drive_rst_n = 1'b0;
    start       = cyc;

    // the nodes see the reset behind the partition registers and their synchronizers
    repeat (8) core_step();
    repeat (3) ring_step();
    for (int hop = 0; hop <= 5; hop++) begin
      address = (hop == 0) ? ADDR_GRANT_DROPS : ((hop == 5) ? ADDR_LOOP_CTRL : ADDR_CLIP_COUNT);
      node_in_core_reset(1'b0, 3'(hop), address, 32'h0);
      node_in_core_reset(1'b1, 3'(hop), address, 32'h0000_0000);
      node_in_core_reset(1'b0, 3'(hop), 8'h0C, 32'h0);
      ring_read_check(3'(hop), ADDR_ID, id_value(3'(hop)), $sformatf("ID of hop %0d in core reset", hop));
    end
    while (cyc - start < core_reset_cycles) core_step();
    drive_rst_n = 1'b1;

    // the write answered not ready never landed
    read_ready_check(HOP_LOOP, ADDR_LOOP_CTRL, LOOP_CTRL_RESET, "LOOP_CTRL after the held core reset");
    check_ids("after the held core reset");
  endtask

  // ==========================================================================
  // Reset edges: each reset alone and both together, in mid-traffic
  // ==========================================================================
  function automatic logic [31:0] make_grant(input logic [7:0] onu, input int delay, input int length);
    return {onu, 12'(delay), 12'(length)};
  endfunction

  task automatic offer_grant(input logic [31:0] grant, input string what, output longint accepted);
    longint count_before;
    int     waited;
    core_step();
    drive_grant_data  = grant;
    drive_grant_valid = 1'b1;
    count_before      = accept_count;
    waited            = 0;
    while (accept_count == count_before && waited < 200) begin
      core_step();
      waited++;
    end
    drive_grant_valid = 1'b0;
    accepted          = (accept_count != count_before) ? last_accept_cycle : -1;
    if (accepted < 0) begin
      fail($sformatf("%s: grant not accepted within 200 cycles", what));
    end
  endtask

  // the next grant may start anywhere once the last burst is clear of the gap
  task automatic wait_burst_gap();
    while (have_previous && cyc < previous_last_beat + 16) core_step();
  endtask

  task automatic wait_bursts_done();
    while (have_previous && cyc < previous_last_beat + LATENCY + 4) core_step();
  endtask

  task automatic start_burst(input logic [7:0] onu, input string what, output longint first_beat);
    longint accepted;
    int     delay;
    int     length;
    wait_burst_gap();
    delay  = 256 + $urandom_range(0, 80);
    length = 16 * $urandom_range(40, 60) + $urandom_range(0, 15);
    offer_grant(make_grant(onu, delay, length), what, accepted);
    first_beat = accepted + (delay >> 4);
  endtask

  task automatic phase_reset_edges();
    longint      first_beat;
    longint      accepted;
    longint      count_before;
    longint      start;
    longint      release_cycle;
    longint      ring_start;
    longint      ring_release;
    longint      first_free;
    longint      sent_before;
    int          result;
    packet_t     response;
    packet_t     stray;

    phase            = "reset edges";
    stray            = '0;
    stray.hop        = 3'd3;
    stray.address    = ADDR_ID;
    drive_valid_mode = VALID_RANDOM;
    ring_write(HOP_LOOP, ADDR_ONU_SEL, 32'h0000_003C, "select ONU 3c");
    ring_write(HOP_LOOP, ADDR_DESC, 32'h0A43_35C1, "descriptor of ONU 3c");
    ring_write(HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0001, "LOOP_CTRL before the core reset");

    // core reset alone during a burst and a ring access; a grant waits through it
    phase = "core reset alone";
    start_burst(8'h3C, "burst before the core reset", first_beat);
    while (cyc < first_beat + 6) core_step();
    sent_before = ring_send_count;
    fork
      begin : read_across
        ring_xfer(1'b0, HOP_LOOP, ADDR_LOOP_CTRL, 32'h0, result, response);
        if (result != XFER_DONE) begin
          fail($sformatf("LOOP_CTRL read across a core reset %s", result == XFER_LOST ? "lost" : "hung"));
        end else if (header_ok(response, 1'b0, HOP_LOOP, ADDR_LOOP_CTRL, "LOOP_CTRL read across a core reset")) begin
          if (response.status === STATUS_DONE) begin
            if (response.data !== 32'h1 && response.data !== LOOP_CTRL_RESET) begin
              fail($sformatf("LOOP_CTRL read across a core reset gave %h", response.data));
            end
          end else if (response.status !== STATUS_NOT_READY) begin
            fail($sformatf("LOOP_CTRL read across a core reset: status %0d", response.status));
          end
        end
      end
      begin : core_pulse
        wait (ring_send_count != sent_before);
        repeat (7) ring_step();
        core_step();
        drive_rst_n = 1'b0;
        start       = cyc;
        core_step();
        core_step();
        drive_grant_data  = make_grant(8'h3C, 256 + $urandom_range(0, 15), 16 * 45 + 3);
        drive_grant_valid = 1'b1;
        count_before      = accept_count;
        while (cyc < start + core_reset_cycles) core_step();
        drive_rst_n   = 1'b1;
        release_cycle = cyc;
        while (accept_count == count_before && cyc < release_cycle + 40) core_step();
        drive_grant_valid = 1'b0;
        if (accept_count == count_before) begin
          fail("grant offered through the core reset was never accepted");
        end else if (last_accept_cycle != release_cycle + 4) begin
          fail($sformatf("grant offered through the core reset accepted in cycle %0d, first free cycle is %0d",
                         last_accept_cycle, release_cycle + 4));
        end
      end
    join
    wait_bursts_done();
    ring_read_check(HOP_TOP, ADDR_BURSTS, 32'(predicted_bursts), "BURSTS after the core reset");
    ring_read_check(HOP_TOP, ADDR_GRANT_DROPS, 32'(predicted_drops), "GRANT_DROPS after the core reset");
    ring_read_check(HOP_LOOP, ADDR_LOOP_CTRL, LOOP_CTRL_RESET, "LOOP_CTRL after the core reset");

    // ring reset alone during a burst, with a transfer in flight
    phase = "ring reset alone";
    ring_write(HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0002, "LOOP_CTRL before the ring reset");
    ring_write(HOP_LOOP, ADDR_ONU_SEL, 32'h0000_003C, "ONU_SEL before the ring reset");
    offer_grant(make_grant(8'h3C, 100, 64), "grant with too short a lead", accepted);
    start_burst(8'h3C, "burst across the ring reset", first_beat);
    while (cyc < first_beat + 4) core_step();
    sent_before = ring_send_count;
    fork
      begin : read_in_flight
        ring_xfer(1'b0, HOP_LOOP, ADDR_ID, 32'h0, result, response);
        if (result == XFER_TIMEOUT) begin
          fail("ID read across the ring reset timed out");
        end
      end
      begin : ring_pulse
        wait (ring_send_count != sent_before);
        repeat (6) ring_step();
        ring_start = ring_cyc;
        fork
          ring_reset_pulse(first_free);
          begin
            // a packet sent inside the reset is never answered
            wait_ring_cycle(ring_start + 1);
            ring_send(stray, 1'b0);
          end
        join
      end
    join
    if (result == XFER_DONE) begin
      fail("ID read survived a ring reset that started while it was in flight");
    end
    wait_ring_cycle(first_free - 1);
    ring_read_check(HOP_LOOP, ADDR_ID, id_value(HOP_LOOP), "ID read in the first ring cycle after the ring reset");
    if (ring_sent_cycle != first_free) begin
      fail($sformatf("first read after the ring reset left at ring cycle %0d, not %0d", ring_sent_cycle,
                     first_free));
    end
    ring_read_check(HOP_LOOP, ADDR_LOOP_CTRL, 32'h0000_0002, "LOOP_CTRL kept through the ring reset");
    ring_read_check(HOP_LOOP, ADDR_ONU_SEL, 32'h0000_003C, "ONU_SEL kept through the ring reset");
    wait_bursts_done();
    ring_read_check(HOP_TOP, ADDR_BURSTS, 32'(predicted_bursts), "BURSTS kept through the ring reset");
    ring_read_check(HOP_TOP, ADDR_GRANT_DROPS, 32'(predicted_drops), "GRANT_DROPS kept through the ring reset");

    // both resets together at their minimum lengths
    phase = "both resets together";
    start_burst(8'h3C, "burst before both resets", first_beat);
    while (cyc < first_beat + 5) core_step();
    core_step();
    drive_rst_n = 1'b0;
    #(DRIVE_NS - SAMPLE_LEAD_NS);
    ring_rst_n  = 1'b0;
    start       = cyc;
    fork
      begin : core_side
        core_step();
        core_step();
        drive_grant_data  = make_grant(8'h3C, 256 + $urandom_range(16, 40), 16 * 42 + 9);
        drive_grant_valid = 1'b1;
        count_before      = accept_count;
        while (cyc < start + core_reset_cycles) core_step();
        drive_rst_n   = 1'b1;
        release_cycle = cyc;
        while (accept_count == count_before && cyc < release_cycle + 40) core_step();
        drive_grant_valid = 1'b0;
        if (accept_count == count_before) begin
          fail("grant offered through both resets was never accepted");
        end else if (last_accept_cycle != release_cycle + 4) begin
          fail($sformatf("grant offered through both resets accepted in cycle %0d, first free cycle is %0d",
                         last_accept_cycle, release_cycle + 4));
        end
      end
      begin : ring_side
        #(RING_RESET_NS);
        ring_step();
        ring_rst_n   = 1'b1;
        ring_release = ring_cyc;
        wait_ring_cycle(ring_release + 3);
        ring_read_check(HOP_LOOP, ADDR_ID, id_value(HOP_LOOP), "ID read in the first ring cycle after both resets");
        if (ring_sent_cycle != ring_release + 4) begin
          fail($sformatf("first read after both resets left at ring cycle %0d, not %0d", ring_sent_cycle,
                         ring_release + 4));
        end
      end
    join
    read_ready_check(HOP_LOOP, ADDR_LOOP_CTRL, LOOP_CTRL_RESET, "LOOP_CTRL after both resets");
    ring_read_check(HOP_LOOP, ADDR_ONU_SEL, 32'h0, "ONU_SEL after both resets");
    wait_bursts_done();
    ring_read_check(HOP_TOP, ADDR_BURSTS, 32'(predicted_bursts), "BURSTS after both resets");
    ring_read_check(HOP_TOP, ADDR_GRANT_DROPS, 32'(predicted_drops), "GRANT_DROPS after both resets");
    check_ids("after both resets");
    drive_valid_mode = VALID_LOW;
  endtask

  // ==========================================================================
  // CLIP_COUNT clear and read windows
  // ==========================================================================

  // Every active lane of the clip window bursts clips: the taps stand near 2.0 with the LMS off and every input
  // component is 127 or -128, so each polarization leaves the butterfly at 340 or more whatever the phase. A
  // design that clips less reads a lower count and fails.
  function automatic void record_clips(input longint t, input beat_t beat);
    logic [3:0] groups;
    for (int group = 0; group < 4; group++) begin
      groups[group] = |beat.mask[4*group +: 4];
    end
    if (groups != '0) begin
      clip_groups[t + CLIP_STAGE] = groups;
    end
  endfunction

  // The node of hop h takes the request's last byte at the end of ring cycle sent+5+h and raises its request at
  // the edge that starts ring cycle sent+h+7. The result is the first clk cycle that starts at or after that
  // edge, or -1 when the edge is not in the history.
  function automatic longint request_cycle(input longint sent, input int hop);
    longint ring_index;
    longint first;
    real    edge_ns;
    ring_index = sent + hop + 7;
    if (ring_index > ring_cyc || ring_edge_cycle[ring_index % RING_HISTORY] != ring_index) begin
      return -1;
    end
    edge_ns = ring_edge_ns[ring_index % RING_HISTORY];
    first   = cyc;
    if (clk_edge_ns[first % EDGE_HISTORY] < edge_ns) begin
      return -1;
    end
    while (cyc - first < EDGE_HISTORY - 1 && clk_edge_ns[(first - 1) % EDGE_HISTORY] >= edge_ns) begin
      first--;
    end
    return (cyc - first < EDGE_HISTORY - 1) ? first : -1;
  endfunction

  function automatic int clips_between(input int group, input longint first, input longint last);
    int count;
    count = 0;
    for (longint c = first; c <= last; c++) begin
      if (clip_groups.exists(c) && clip_groups[c][group]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The clear acts in cycle c+2 or c+3 of its request, and a clip in the same cycle may fall on either side, so
  // the count starts in one of c+2 to c+4. A read ends its count in one of r+1 to r+3 in the same way.
  function automatic void check_clip_value(input int group, input logic [31:0] value, input longint clear_cycle,
                                           input longint end_low, input longint end_high, input string what);
    int count;
    int low;
    int high;
    bit found;
    low   = -1;
    high  = -1;
    found = 1'b0;
    for (longint first = clear_cycle + 2; first <= clear_cycle + 4; first++) begin
      for (longint last = end_low; last <= end_high; last++) begin
        count = clips_between(group, first, last);
        found = found || (value == 32'(count));
        low   = (low < 0 || count < low) ? count : low;
        high  = (count > high) ? count : high;
      end
    end
    if (!found) begin
      fail($sformatf("%s: CLIP_COUNT %0d, the clips counted from the clear's window give %0d to %0d", what, value,
                     low, high));
    end
  endfunction

  task automatic phase_clip_window();
    logic [31:0] value;
    bit          ok;
    longint      accepted;
    longint      first_beat;
    longint      last_clip;
    longint      clear_cycle;
    longint      read_cycle;
    logic [2:0]  hop;
    string       what;
    phase = "clip window";
    wait_bursts_done();

    // taps near 2.0 in both polarizations, LMS and unwrap off
    ring_write(HOP_LOOP, ADDR_ONU_SEL, {24'h0, CLIP_ONU}, "clip window: ONU_SEL");
    ring_write(HOP_LOOP, ADDR_DESC, CLIP_DESC, "clip window: descriptor");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO, {16'h0, CLIP_TAP}, "clip window: row A low");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO + 8'd1, 32'h0, "clip window: row A high");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO + 8'd2, 32'h0, "clip window: row B low");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO + 8'd3, {16'h0, CLIP_TAP}, "clip window: row B high");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO + 8'd4, 32'h0, "clip window: row C low");
    ring_write(HOP_LOOP, ADDR_STATE_A_LO + 8'd5, 32'h0, "clip window: row C high");
    ring_write(HOP_LOOP, ADDR_STATE_VALID, 32'h1, "clip window: STATE_VALID");
    ring_write(HOP_LOOP, ADDR_LOOP_CTRL, CLIP_LOOP_CTRL, "clip window: LOOP_CTRL");

    clip_groups.delete();
    clip_record_on   = 1'b1;
    drive_valid_mode = VALID_FULL_SCALE;
    for (int group = 0; group < 4; group++) begin
      hop  = 3'(group + 1);
      what = $sformatf("clip window, group %0d", group);
      wait_burst_gap();
      offer_grant(make_grant(CLIP_ONU, CLIP_DELAY, 16 * CLIP_BEATS), {what, ": grant"}, accepted);
      if (accepted < 0) begin
        break;
      end
      first_beat = accepted + CLIP_DELAY / 16;
      last_clip  = first_beat + CLIP_BEATS - 1 + CLIP_STAGE;

      // clear, then read while the burst still clips
      while (cyc < first_beat) core_step();
      ring_access(1'b1, hop, ADDR_CLIP_COUNT, {16'hFFFF, 16'(group)}, {what, ": clear"}, value, ok);
      clear_cycle = request_cycle(ring_sent_cycle, hop);
      ring_access(1'b0, hop, ADDR_CLIP_COUNT, 32'h0, {what, ": read in the burst"}, value, ok);
      read_cycle = request_cycle(ring_sent_cycle, hop);
      if (clear_cycle < 0 || read_cycle < 0) begin
        fail($sformatf("%s: request edge not found in the clock edge history", what));
        continue;
      end
      if (clear_cycle + 1 < first_beat + CLIP_STAGE + CLIP_MARGIN || read_cycle + 4 + CLIP_MARGIN > last_clip) begin
        fail($sformatf("%s: windows at clk %0d and %0d leave too few clips around them (clips %0d to %0d)", what,
                       clear_cycle, read_cycle, first_beat + CLIP_STAGE, last_clip));
      end
      if (ok) begin
        check_clip_value(group, value, clear_cycle, read_cycle + 1, read_cycle + 3, {what, ": read in the burst"});
      end

      // every later clip counted
      wait_bursts_done();
      ring_access(1'b0, hop, ADDR_CLIP_COUNT, 32'h0, {what, ": read after the burst"}, value, ok);
      if (ok) begin
        check_clip_value(group, value, clear_cycle, cyc, cyc, {what, ": read after the burst"});
      end
      note($sformatf("%s: clear request seen from clk %0d, read from clk %0d, %0d clips after the burst", what,
                     clear_cycle, read_cycle, value));
    end
    drive_valid_mode = VALID_LOW;
    wait_bursts_done();
    clip_record_on = 1'b0;
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  function automatic bit load_case();
    ring_op_t op;
    string    base;
    base = {"tests/cases/", case_name, "/"};
    $readmemh({base, "count.hex"}, count_words);
    if (!count_words.exists(0) || !count_words.exists(1)) begin
      fail({"cannot read ", base, "count.hex"});
      return 1'b0;
    end
    stream_length = int'(count_words[0]);
    op_count      = int'(count_words[1]);
    if (stream_length < LATENCY + 1) begin
      fail($sformatf("stream of %0d cycles is too short", stream_length));
      return 1'b0;
    end
    $readmemh({base, "stim.hex"}, stim);
    $readmemh({base, "expect.hex"}, expected);
    if (!stim.exists(stream_length - 1) || stim.exists(stream_length) || stim.num() != stream_length) begin
      fail($sformatf("stim.hex holds %0d lines, count.hex says %0d", stim.num(), stream_length));
      return 1'b0;
    end
    for (int t = 0; t < stream_length; t++) begin
      if (stim[t][547] !== 1'b0) begin
        fail($sformatf("stim.hex line %0d: bit 547 is not 0", t));
        return 1'b0;
      end
      if (stim[t][546] !== 1'b1) begin
        reset_lines.push_back(t);
      end
    end
    if (!expected.exists(stream_length - 1) || expected.exists(stream_length) || expected.num() != stream_length) begin
      fail($sformatf("expect.hex holds %0d lines, count.hex says %0d", expected.num(), stream_length));
      return 1'b0;
    end
    if (op_count > 0) begin
      $readmemh({base, "ring.hex"}, op_words);
      if (op_words.num() != op_count) begin
        fail($sformatf("ring.hex holds %0d lines, count.hex says %0d", op_words.num(), op_count));
        return 1'b0;
      end
    end
    for (int i = 0; i < op_count; i++) begin
      op = ring_op_t'(op_words[i]);
      if (op.start == START_SETUP) begin
        setup_ops.push_back(op);
      end else if (op.start == START_POST) begin
        post_ops.push_back(op);
      end else begin
        // keep timed operations in start order
        int place;
        place = timed_ops.size();
        while (place > 0 && timed_ops[place - 1].start > op.start) place--;
        timed_ops.insert(place, op);
        timed_index.insert(place, i);
      end
    end
    note($sformatf("case %s: %0d stream cycles, %0d setup, %0d timed and %0d post ring operations", case_name,
                   stream_length, setup_ops.size(), timed_ops.size(), post_ops.size()));
    return 1'b1;
  endfunction

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  real watchdog_ns = 0.0;

  initial begin : watchdog
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL: watchdog expired after %0.1f ns in phase %s (%0d errors so far)%s", watchdog_ns, phase,
             error_count, first_failure == "" ? "" : {"; first failed check: ", first_failure});
    $error("watchdog expired");
    $finish;
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // The clip window phase runs as a process of its own, which keeps the main
  // sequence small enough for the simulator's coverage build to compile.
  event clip_window_start;
  bit   core_released;
  bit   ring_released;
  event clip_window_done;

  initial begin : clip_window_process
    @(clip_window_start);
    phase_clip_window();
    -> clip_window_done;
  end

  initial begin : test_sequence
    int          period_ps;
    int          seed;
    int          core_length;
    int          ring_length;
    real         gbaud;
    bit          loaded;

    // plusargs
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      if (period_ns < 0.2 || period_ns > 100.0) begin
        $display("BENCH FAIL: period_ns %f out of range", period_ns);
        $error("bad period");
        $finish;
      end
    end
    period_ps         = int'(period_ns * 1000.0);
    clock_high_ns     = real'(period_ps / 2) / 1000.0;
    clock_low_ns      = real'(period_ps - period_ps / 2) / 1000.0;
    period_ns         = real'(period_ps) / 1000.0;
    sample_delay_ns   = period_ns - DRIVE_NS - SAMPLE_LEAD_NS;
    core_reset_cycles = CORE_RESET_MIN;
    while (real'(core_reset_cycles) * period_ns < RING_RESET_NS + period_ns) core_reset_cycles++;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    ring_resets_on     = $test$plusargs("ringresets");
    core_reset_ring_on = $test$plusargs("corereset_ring");
    reset_together_on  = $test$plusargs("resettogether");
    if (!$value$plusargs("case=%s", case_name)) begin
      $display("BENCH FAIL: no +case=NAME given");
      $error("no case");
      $finish;
    end

    // the clip window phase runs with the register cases
    clip_window_on = (case_name == "dr8_registers" || case_name == "ring_traffic");

    loaded = load_case();
    if (!loaded) begin
      $display("BENCH FAIL: case %s could not be read", case_name);
      $error("case not readable");
      $finish;
    end
    watchdog_ns = 5000.0 + real'(stream_length + 4000) * period_ns * 1.5 + real'(op_count) * 2000.0 +
                  (ring_resets_on ? 400000.0 : 0.0) + (core_reset_ring_on ? 300000.0 : 0.0) +
                  (reset_together_on ? 60000.0 : 0.0) + (clip_window_on ? 30000.0 : 0.0);

    // both resets low from the start, released at random lengths above the minimum
    phase       = "reset";
    core_length = core_reset_cycles + $urandom_range(1, 40);
    ring_length = RING_RESET_MIN + $urandom_range(1, 6);
    // join_none and a wait in place of join: the simulator's coverage build
    // loses the join's state when it splits this long process.
    core_released = 1'b0;
    ring_released = 1'b0;
    fork
      begin
        repeat (core_length) core_step();
        drive_rst_n   = 1'b1;
        core_released = 1'b1;
      end
      begin
        repeat (ring_length) ring_step();
        ring_rst_n    = 1'b1;
        ring_released = 1'b1;
      end
    join_none
    wait (core_released && ring_released);
    repeat (RESET_SETTLE + $urandom_range(0, 31)) core_step();

    // setup operations
    phase = "setup";
    foreach (setup_ops[i]) begin
      run_case_op(setup_ops[i], i, 1'b0);
    end

    // stream with timed ring operations alongside
    phase = "stream";
    core_step();
    stream_request = 1'b1;
    stream_ring();
    wait (stream_finished);
    read_sweep_streamed = read_sweep_done;
    phase = "after stream";
    while (read_sweep_open()) begin
      read_sweep_step(1'b1);
    end
    while (sweep_open()) begin
      sweep_step();
    end
    if (ring_resets_on) begin
      note($sformatf("ring reset sweep: %0d read offsets (%0d during the stream), %0d write and read offsets",
                     read_sweep_done, read_sweep_streamed, sweep_done));
      note($sformatf("ring reset sweep: %0d transfers lost to the reset, %0d completed before it", sweep_lost,
                     sweep_survived));
      ring_read_check(HOP_LOOP, ADDR_ONU_SEL, sweep_restored, "ONU_SEL restored after the sweep");
      if (read_sweep_last < 0 || sweep_last < 0 || sweep_done == 0 || read_sweep_done == 0) begin
        fail("the ring reset sweep did not run");
      end
    end

    // post operations
    phase = "post";
    foreach (post_ops[i]) begin
      run_case_op(post_ops[i], setup_ops.size() + timed_ops.size() + i, 1'b0);
    end

    if (clip_window_on) begin
      -> clip_window_start;
      @(clip_window_done);
    end

    if (core_reset_ring_on) begin
      phase_core_reset_ring();
    end
    if (reset_together_on) begin
      if (together_pulses == 0) begin
        fail("the stream has no core reset to pair a ring reset with");
      end
      phase_reset_edges();
    end

    // wrap up
    phase = "end";
    repeat (LATENCY + 8) core_step();
    if (mismatch_cycles > 0) begin
      $display("MISMATCH total: %0d of %0d stream cycles differ from expect.hex", mismatch_cycles, stream_length);
    end
    if (case_name == "workload") begin
      gbaud = 0.0;
      if (last_counted_beat >= first_counted_beat && first_counted_beat >= 0) begin
        gbaud = 16.0 * real'(counted_beats) / (real'(last_counted_beat - first_counted_beat + 1) * period_ns);
      end
      $display("FIGURE gbaud %0.3f", gbaud);
    end
    $display("FIGURE cycles %0d", cyc);
    $display("FIGURE stream_start_ns %0.3f", stream_start_ns);
    $display("FIGURE stream_end_ns %0.3f", stream_end_ns);
    if (error_count == 0 && mismatch_cycles == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d stream cycles mismatch, %0d other errors; first failed check: %s", mismatch_cycles,
               error_count, first_failure);
      $error("bench failed");
    end
    $finish;
  end

endmodule
