// ============================================================================
// scan_shift_tb.sv
// Scan shift through every chain of one level
// ============================================================================
`timescale 1ns/1ps

module scan_shift_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // Scan port width and the level's module come from the command line
  localparam int  CHAINS          = `SCAN_CHAINS;
  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real SAMPLE_LEAD_NS  = 0.1;

  // Bits compared beyond the longest chain of a clock
  localparam int  MARGIN          = 128;

  localparam int  CLOCK_CORE      = 0;
  localparam int  CLOCK_RING      = 1;

  // ==========================================================================
  // Design
  // ==========================================================================
  logic              clk      = 1'b0;
  logic              ring_clk = 1'b0;
  logic              scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in  = '0;
  wire  [CHAINS-1:0] scan_out;

  // Every other input stays open, so it is unknown for the whole run and no
  // chain can depend on it unseen.
  `SCAN_LEVEL dut (
    .clk      (clk),
    .ring_clk (ring_clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================
  // One line a chain in the file of +chains: port, clock, length in flops
  int    chain_clock  [CHAINS];
  int    chain_length [CHAINS];
  string clock_name   [2] = '{"clk", "ring_clk"};

  task automatic read_chains();
    string path;
    string clock;
    int    file;
    int    port;
    int    length;

    foreach (chain_length[index]) begin
      chain_length[index] = 0;
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN FAIL: no chain table given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN FAIL: cannot read %s", path);
    end
    while ($fscanf(file, "%d %s %d", port, clock, length) == 3) begin
      if (port < 0 || port >= CHAINS || chain_length[port] != 0 || length < 1) begin
        $fatal(1, "SCAN FAIL: bad or repeated chain %0d in %s", port, path);
      end
      if (clock == clock_name[CLOCK_CORE]) begin
        chain_clock[port] = CLOCK_CORE;
      end else if (clock == clock_name[CLOCK_RING]) begin
        chain_clock[port] = CLOCK_RING;
      end else begin
        $fatal(1, "SCAN FAIL: chain %0d has unknown clock %s", port, clock);
      end
      chain_length[port] = length;
    end
    $fclose(file);
    foreach (chain_length[index]) begin
      if (chain_length[index] == 0) begin
        $fatal(1, "SCAN FAIL: chain %0d missing from %s", index, path);
      end
    end
  endtask

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // One xorshift generator a chain, seeded by its port
  logic [31:0] pattern_state [CHAINS];

  function automatic logic next_bit(int port);
    logic [31:0] state = pattern_state[port];
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    pattern_state[port] = state;
    return state[31];
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================
  // Bits sent into and seen out of each chain while its own clock runs
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  // Chains whose output changed while only the other clock ran
  bit   moved [CHAINS];

  // Chains whose pattern came out wrong, with the length and inversion that
  // their output shows instead (length -1 where none fits)
  bit   broken             [CHAINS];
  int   measured_length    [CHAINS];
  int   measured_inversion [CHAINS];

  function automatic int longest(int clock);
    int length = 0;
    foreach (chain_length[port]) begin
      if (chain_clock[port] == clock && chain_length[port] > length) begin
        length = chain_length[port];
      end
    end
    return length;
  endfunction

  // The first cycle in which the chain's output differs from its input
  // delayed and inverted as given, or -1 where it never does
  function automatic int first_mismatch(int port, int delay, int inversion);
    for (int cycle = delay; cycle < seen[port].size(); cycle++) begin
      if (seen[port][cycle] !== (sent[port][cycle - delay] ^ inversion[0])) begin
        return cycle;
      end
    end
    return -1;
  endfunction

  // New scan inputs at the falling edge, outputs sampled just ahead of the
  // rising edge. Only the chains of the running clock get new bits; the
  // others must hold their outputs.
  task automatic shift(int clock, int cycles);
    logic [CHAINS-1:0] held;

    foreach (sent[port]) begin
      if (chain_clock[port] == clock) begin
        sent[port].delete();
        seen[port].delete();
      end
    end
    held = scan_out;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      foreach (sent[port]) begin
        if (chain_clock[port] == clock) begin
          scan_in[port] = next_bit(port);
          sent[port].push_back(scan_in[port]);
        end
      end
      #(SHIFT_PERIOD_NS / 2 - SAMPLE_LEAD_NS);
      foreach (seen[port]) begin
        if (chain_clock[port] == clock) begin
          seen[port].push_back(scan_out[port]);
        end else if (scan_out[port] !== held[port]) begin
          moved[port] = 1'b1;
        end
      end
      #(SAMPLE_LEAD_NS);
      if (clock == CLOCK_CORE) begin
        clk = 1'b1;
      end else begin
        ring_clk = 1'b1;
      end
      #(SHIFT_PERIOD_NS / 2);
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // Compare with the table's length; on a mismatch look for the delay
    // and inversion that the chain shows, with at least MARGIN bits
    foreach (seen[port]) begin
      if (chain_clock[port] == clock) begin
        if (first_mismatch(port, chain_length[port], chain_length[port] % 2) >= 0) begin
          broken[port]             = 1'b1;
          measured_length[port]    = -1;
          measured_inversion[port] = 0;
          for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
            for (int inversion = 0; inversion < 2; inversion++) begin
              if (measured_length[port] < 0 && first_mismatch(port, delay, inversion) < 0) begin
                measured_length[port]    = delay;
                measured_inversion[port] = inversion;
              end
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  // The ring chains shift first, so that they hold a known pattern while
  // clk runs alone; the second ring shift then finds the clk chains loaded.
  // The stitch joins each QN to the next SI, so a chain of odd length
  // inverts.
  initial begin
    automatic int failures = 0;

    read_chains();
    foreach (pattern_state[port]) begin
      pattern_state[port] = 32'h9e37_79b9 ^ (32'h0101_0101 * (port + 1));
    end

    shift(CLOCK_RING, longest(CLOCK_RING) + MARGIN);
    shift(CLOCK_CORE, longest(CLOCK_CORE) + MARGIN);
    shift(CLOCK_RING, longest(CLOCK_RING) + MARGIN);

    foreach (chain_length[port]) begin
      string line;
      line = $sformatf("chain %2d length %4d inversion %0d clock %s",
                       port, chain_length[port], chain_length[port] % 2, clock_name[chain_clock[port]]);
      if (broken[port] && measured_length[port] < 0) begin
        $display("SCAN FAIL %s: no delay up to the pattern length matches scan_out", line);
      end else if (broken[port]) begin
        $display("SCAN FAIL %s: scan_out shows length %0d inversion %0d",
                 line, measured_length[port], measured_inversion[port]);
      end else if (moved[port]) begin
        $display("SCAN FAIL %s: scan_out changed while only %s ran",
                 line, clock_name[1 - chain_clock[port]]);
      end else begin
        $display("SCAN PASS %s", line);
      end
      failures += broken[port] || moved[port];
    end

    if (failures > 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
