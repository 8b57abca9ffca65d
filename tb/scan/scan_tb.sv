// Scan shift test of one level's netlist: a pattern is flushed through every chain.
`timescale 1ns / 1ps

module scan_tb;

  // The chain table of the level, written from its chain list for each run
  `include "chains.svh"

  localparam time PERIOD = 5ns;
  localparam int EXTRA = 64;             // bits checked past the fill

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // CLOCKS AND RESETS
  // Resets stay deasserted and scan_en high from time 0. The reset synchronizers have no
  // scan twin, so no flop of a chain depends on them in shift mode.
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b1;
  logic aresetn = 1'b1;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = 'x;         // unknown until the pattern starts
  wire  [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

  // aclk runs a quarter period behind clk, so that each chain is driven and sampled on
  // its own clock.
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) aclk = !aclk;
  end

  // DESIGN
  // Functional inputs float. In shift mode they reach only the D pins of the scan flops.
  `SCAN_DUT dut (
    .clk      (clk),
`ifdef SCAN_ACLK
    .aclk     (aclk),
    .aresetn  (aresetn),
`endif
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN
  // One xorshift sequence a chain, from a seed of its own
  bit   stimulus [CHAINS][CYCLES];
  logic response [CHAINS][CYCLES];

  initial begin
    foreach (stimulus[chain]) begin
      automatic int unsigned state = 32'h9e37_79b9 ^ (chain * 32'h0101_0107 + 1);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stimulus[chain][cycle] = state[31];
      end
    end
  end

  // SHIFT
  // Bit k enters at the falling edge before rising edge k, and scan_out is sampled at the
  // falling edge after it.
  task automatic shift(input bit on_aclk);
    for (int cycle = 0; cycle <= CYCLES; cycle++) begin
      if (on_aclk)
        @(negedge aclk);
      else
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (ON_ACLK[chain] != on_aclk)
          continue;
        if (cycle > 0)
          response[chain][cycle - 1] = scan_out[PORT[chain]];
        if (cycle < CYCLES)
          scan_in[PORT[chain]] = stimulus[chain][cycle];
      end
    end
  endtask

  // CHECK
  // Every flop starts at X, so scan_out stays unknown until the first bit has passed the
  // whole chain. The first known sample gives the length seen.
  function automatic bit check(input int chain);
    int length = LENGTH[chain];
    bit invert = length % 2;
    int first_known = -1;
    int unknown = 0;
    int wrong = 0;
    int complement = 0;
    int first_wrong = -1;
    int checked = 0;
    bit pass;
    string verdict;

    for (int cycle = 0; cycle < CYCLES; cycle++)
      if (!$isunknown(response[chain][cycle])) begin
        first_known = cycle;
        break;
      end

    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      logic expected = stimulus[chain][cycle - length + 1] ^ invert;
      checked++;
      if ($isunknown(response[chain][cycle])) begin
        unknown++;
        if (first_wrong < 0)
          first_wrong = cycle;
      end else if (response[chain][cycle] !== expected) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = cycle;
      end
      if (response[chain][cycle] === !expected)
        complement++;
    end

    pass = first_known == length - 1 && unknown == 0 && wrong == 0;
    if (pass)
      verdict = "PASS";
    else if (first_known < 0)
      verdict = "FAIL, scan_out never known";
    else if (complement == checked)
      verdict = $sformatf("FAIL, complement of the pattern, %0d flops seen", first_known + 1);
    else
      verdict = $sformatf("FAIL, %0d flops seen, %0d unknown and %0d wrong bits from cycle %0d",
                          first_known + 1, unknown, wrong, first_wrong);
    $display("scan chain %0d %s scan_in[%0d] scan_out[%0d] %s %0d flops, %0d bits checked: %s",
             chain, LABEL[chain], PORT[chain], PORT[chain], ON_ACLK[chain] ? "aclk" : "clk",
             length, checked, verdict);
    return pass;
  endfunction

  // RUN
  initial begin
    automatic int passed = 0;

    fork
      shift(1'b0);
      shift(1'b1);
    join

    for (int chain = 0; chain < CHAINS; chain++)
      passed += check(chain);
    $display("scan done: %s, %0d chains, %0d pass, %0d fail, %0d cycles of %0d ns",
             LEVEL, CHAINS, passed, CHAINS - passed, CYCLES, PERIOD);
    if (passed != CHAINS)
      $error("scan: %0d of %0d chains fail", CHAINS - passed, CHAINS);
    $finish;
  end

  initial begin
    #(PERIOD * (CYCLES + 16));
    $fatal(1, "scan: time-out after %0d cycles", CYCLES + 16);
  end

endmodule
