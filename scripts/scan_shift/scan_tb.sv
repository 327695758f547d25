// Scan shift check: a random pattern on every chain must leave scan_out after exactly its length.
`timescale 1ns/1ps
module scan_tb;
  import scan_chains_pkg::*;

  localparam int EXTRA        = 256;       // bits checked beyond the longest chain
  localparam int ERRORS_SHOWN = 10;

  // CLOCKS
  // Both clocks shift at 10 ns and in phase, and scan_in changes at the falling edge.
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  always #5 core_clk = !core_clk;
  always #5 ring_clk = !ring_clk;

  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .core_clk (core_clk),
    .ring_clk (ring_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // PATTERN AND CHECK
  int cycles;
  bit pattern [CHAINS][];
  int matched [CHAINS];
  int inverted [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];
  int errors = 0;

  initial begin
    int longest;
    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    cycles = longest + EXTRA;
    foreach (pattern[chain]) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) pattern[chain][cycle] = 1'($urandom);
      scan_in[chain] = pattern[chain][0];
    end

    // After rising edge m, scan_out of a chain of length L carries the bit applied before
    // rising edge m - L + 1.
    for (int m = 0; m < cycles; m++) begin
      @(negedge core_clk);
      foreach (LENGTH[chain]) begin
        int source;
        source = m - LENGTH[chain] + 1;
        if (source < 0) continue;
        checked[chain]++;
        if ($isunknown(scan_out[chain])) begin
          unknown[chain]++;
        end else if (scan_out[chain] == pattern[chain][source]) begin
          matched[chain]++;
        end else begin
          inverted[chain]++;
        end
        if (scan_out[chain] !== pattern[chain][source] && errors < ERRORS_SHOWN) begin
          errors++;
          $error("scan shift: scan_out[%0d] is %b after edge %0d, expected %b from edge %0d",
                 chain, scan_out[chain], m, pattern[chain][source], source);
        end
      end
      if (m + 1 < cycles) begin
        foreach (LENGTH[chain]) scan_in[chain] = pattern[chain][m + 1];
      end
    end

    // VERDICT
    errors = 0;
    foreach (LENGTH[chain]) begin
      if (checked[chain] < EXTRA) begin
        errors++;
        $error("scan shift: scan_out[%0d] checked on %0d bits only", chain, checked[chain]);
      end else if (matched[chain] == checked[chain]) begin
        $display("scan_out[%0d]: %0d flops, %0d bits passed, non-inverting", chain, LENGTH[chain],
                 checked[chain]);
      end else if (inverted[chain] == checked[chain]) begin
        errors++;
        $error("scan shift: scan_out[%0d] returns every bit inverted", chain);
      end else begin
        errors++;
        $error("scan shift: scan_out[%0d] of %0d flops: %0d of %0d bits right, %0d unknown",
               chain, LENGTH[chain], matched[chain], checked[chain], unknown[chain]);
      end
    end
    if (errors == 0) begin
      $display("scan shift check passed: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $error("scan shift check failed on %0d chains", errors);
    end
    $finish;
  end

endmodule
