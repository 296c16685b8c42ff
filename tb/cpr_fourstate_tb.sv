// ============================================================================
// cpr_fourstate_tb.sv
// Four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module cpr_fourstate_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real CLOCK_PERIOD_NS   = 0.714;
  localparam real CLOCK_START_NS    = 1.0;
  localparam real RING_PERIOD_NS    = 4.0;
  localparam real RING_START_NS     = 2.0;
  localparam real DRIVE_NS          = 0.1;
  localparam real SAMPLE_LEAD_NS    = 0.05;

  // Reset pins low in cycles 0 to N-1 of their own clock (interface, 7.3)
  localparam int  CORE_RESET_CYCLES = 32;
  localparam int  RING_RESET_CYCLES = 5;

  // Internal reset active from cycle 2 to the release cycle + 3 (interface, 7.1 and 7.4)
  localparam int  RESET_ENTRY       = 2;
  localparam int  RESET_EXIT        = 4;

  localparam int  CHECK_CYCLES      = 200;

  // Request for the ID of node 0, and its expected response
  localparam logic [7:0] ID_REQUEST  [6] = '{8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
  localparam logic [7:0] ID_RESPONSE [6] = '{8'h10, 8'h00, 8'h01, 8'h00, 8'h50, 8'h43};

  localparam int  CORE_READY_CYCLE  = CORE_RESET_CYCLES + RESET_EXIT;
  localparam int  RING_READY_CYCLE  = RING_RESET_CYCLES + RESET_EXIT;
  localparam int  LAST_CORE_CYCLE   = CORE_RESET_CYCLES + CHECK_CYCLES;

  // The read starts in the first cycle in which a packet may start (interface, 7.4)
  localparam int  ID_READ_CYCLE     = RING_READY_CYCLE + 1;

  // ==========================================================================
  // Design ports
  // ==========================================================================
  logic         clk            = 1'b0;
  logic         ring_clk       = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic [511:0] sym_in_data    = 'x;
  logic         sym_in_valid   = 1'bx;
  wire  [511:0] sym_out_data;
  wire          sym_out_valid;
  wire          sym_out_first;
  wire          sym_out_last;
  wire  [7:0]   sym_out_onu;
  wire  [15:0]  sym_out_mask;
  wire  [15:0]  sym_out_pilot;
  logic [31:0]  grant_data     = 'x;
  logic         grant_valid    = 1'bx;
  wire          grant_ready;
  logic [7:0]   ring_in_data   = 'x;
  logic         ring_in_frame  = 1'bx;
  wire  [7:0]   ring_out_data;
  wire          ring_out_frame;
  logic         scan_en        = 1'b0;
  logic [41:0]  scan_in        = 'x;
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
  // Results
  // ==========================================================================
  int    core_cycle      = -1;
  int    ring_cycle      = -1;
  int    failures        = 0;
  string first_failure   = "";
  int    response_bytes  = 0;
  bit    response_done   = 1'b0;
  bit    core_done       = 1'b0;

  function automatic void fail(string message);
    if (failures == 0) begin
      first_failure = message;
    end
    failures++;
  endfunction

  // Every sym_out_ field is 0 outside bursts, so known and zero in this run
  function automatic void check_zero(string name, logic [511:0] value, int width);
    logic [511:0] mask;
    mask = (512'd1 << width) - 512'd1;
    if ($isunknown(value & mask)) begin
      fail($sformatf("%s unknown (%0h) in clk cycle %0d", name, value & mask, core_cycle));
    end else if ((value & mask) != '0) begin
      fail($sformatf("%s nonzero (%0h) outside a burst in clk cycle %0d", name, value & mask, core_cycle));
    end
  endfunction

  // ==========================================================================
  // Reset pins and clocks
  // ==========================================================================

  // The pins fall at time 0 once every process has started, so the
  // synchronizers' asynchronous clear acts before the first clock edge.
  initial begin : reset_pins
    #0;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin : core_clock
    #(CLOCK_START_NS);
    forever begin
      clk = 1'b1;
      #(CLOCK_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(CLOCK_PERIOD_NS / 2.0);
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
  // Core side: drive after the edge, check just before the next one
  // ==========================================================================
  initial begin : core_side
    forever begin
      @(posedge clk);
      core_cycle++;
      #(DRIVE_NS);

      if (core_cycle == CORE_RESET_CYCLES) begin
        rst_n = 1'b1;
      end

      // Valids stay unknown while the internal reset ignores them
      if (core_cycle == CORE_READY_CYCLE) begin
        sym_in_valid = 1'b0;
        grant_valid  = 1'b0;
      end

      #(CLOCK_PERIOD_NS - DRIVE_NS - SAMPLE_LEAD_NS);
      if (core_cycle >= RESET_ENTRY) begin
        check_zero("sym_out_valid", 512'(sym_out_valid), 1);
        check_zero("sym_out_first", 512'(sym_out_first), 1);
        check_zero("sym_out_last",  512'(sym_out_last),  1);
        check_zero("sym_out_mask",  512'(sym_out_mask),  16);
        check_zero("sym_out_pilot", 512'(sym_out_pilot), 16);
        check_zero("sym_out_onu",   512'(sym_out_onu),   8);

        // The queue is empty, so ready follows the internal reset alone
        if ($isunknown(grant_ready)) begin
          fail($sformatf("grant_ready unknown in clk cycle %0d", core_cycle));
        end else if (grant_ready !== (core_cycle >= CORE_READY_CYCLE)) begin
          fail($sformatf("grant_ready %b in clk cycle %0d, internal reset ends in cycle %0d",
                         grant_ready, core_cycle, CORE_READY_CYCLE));
        end

        check_zero("sym_out_data", sym_out_data, 512);
      end

      if (core_cycle == LAST_CORE_CYCLE) begin
        core_done = 1'b1;
      end
    end
  end

  // ==========================================================================
  // Ring side: one ID read of node 0, every output byte checked
  // ==========================================================================
  initial begin : ring_side
    forever begin
      @(posedge ring_clk);
      ring_cycle++;
      #(DRIVE_NS);

      if (ring_cycle == RING_RESET_CYCLES) begin
        ring_rst_n = 1'b1;
      end

      // The frame stays unknown while the internal ring reset ignores it
      if (ring_cycle >= RING_READY_CYCLE) begin
        if (ring_cycle >= ID_READ_CYCLE && ring_cycle < ID_READ_CYCLE + 6) begin
          ring_in_frame = 1'b1;
          ring_in_data  = ID_REQUEST[ring_cycle - ID_READ_CYCLE];
        end else begin
          ring_in_frame = 1'b0;
          ring_in_data  = 'x;
        end
      end

      #(RING_PERIOD_NS - DRIVE_NS - SAMPLE_LEAD_NS);
      if (ring_cycle >= RESET_ENTRY) begin
        if ($isunknown(ring_out_frame)) begin
          fail($sformatf("ring_out_frame unknown in ring_clk cycle %0d", ring_cycle));
        end else if (ring_out_frame && ring_cycle < RING_READY_CYCLE) begin
          fail($sformatf("ring_out_frame 1 during the ring reset in ring_clk cycle %0d", ring_cycle));
        end else if (ring_out_frame) begin
          if ($isunknown(ring_out_data)) begin
            fail($sformatf("ring_out_data unknown (%h) with ring_out_frame 1 in ring_clk cycle %0d",
                           ring_out_data, ring_cycle));
          end else if (ring_cycle < ID_READ_CYCLE || response_done) begin
            fail($sformatf("ring_out_frame 1 with no request outstanding in ring_clk cycle %0d",
                           ring_cycle));
          end else if (ring_out_data != ID_RESPONSE[response_bytes]) begin
            fail($sformatf("ring_out_data %h in ring_clk cycle %0d, response byte %0d should be %h",
                           ring_out_data, ring_cycle, response_bytes, ID_RESPONSE[response_bytes]));
          end
          if (!response_done && ring_cycle >= ID_READ_CYCLE) begin
            response_bytes++;
            response_done = (response_bytes == 6);
          end
        end else if (response_bytes != 0 && !response_done) begin
          fail($sformatf("response broken off after %0d bytes in ring_clk cycle %0d",
                         response_bytes, ring_cycle));
          response_done = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Verdict
  // ==========================================================================
  initial begin : verdict
    wait (core_done);
    if (!response_done) begin
      fail($sformatf("no complete response to the ID read by clk cycle %0d (%0d bytes)",
                     core_cycle, response_bytes));
    end
    if (failures == 0) begin
      $display("FOURSTATE PASS");
      $display("checked clk cycles %0d to %0d and ring_clk cycles %0d to %0d",
               RESET_ENTRY, core_cycle, RESET_ENTRY, ring_cycle);
      $finish;
    end else begin
      $display("FOURSTATE FAIL: %s (%0d failures)", first_failure, failures);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
