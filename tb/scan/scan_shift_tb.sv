// Scan shift testbench that pushes a pattern through every chain of a gate netlist.
`timescale 1ns/1ps
`include "scan_setup.svh"

module scan_shift_tb;

  localparam real PERIOD = 10.0;               // 100 MHz shift clock
  localparam int BITS = `SCAN_BITS;
  localparam int LENGTH [BITS] = `SCAN_LENGTHS;
  localparam int ALTERNATING = 32;
  localparam int FRAME = 16;
  localparam int FRAMES = 8;
  localparam int PATTERN = ALTERNATING + FRAME * FRAMES;
  localparam int ERROR_LIMIT = 20;

  logic shift_clk = 1'b0;
  logic [BITS-1:0] scan_in = '0;
  wire [BITS-1:0] scan_out;

  `SCAN_DUT

  // PATTERN
  // Alternating bits, then a walking one whose place in each frame is
  // offset by the chain, so that two swapped chains differ.
  function automatic logic pattern_bit(int chain, int index);
    int frame;
    if (index < ALTERNATING) return logic'(index % 2);
    frame = (index - ALTERNATING) / FRAME;
    return logic'((index - ALTERNATING) % FRAME == (frame + chain) % FRAME);
  endfunction

  function automatic int longest();
    int length = 0;
    foreach (LENGTH[chain]) length = (LENGTH[chain] > length) ? LENGTH[chain] : length;
    return length;
  endfunction

  // SHIFT
  // Every flop starts unknown. A stage holds its scan input and drives its
  // complement on QN, so a chain with an odd number of stages inverts.
  int errors = 0;
  int first_known [BITS];
  int matched [BITS];

  task automatic fail(string text);
    errors++;
    if (errors <= ERROR_LIMIT) $display("SCAN ERROR %s", text);
  endtask

  initial begin
    int edges;
    logic expected;
    edges = longest() + PATTERN;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      matched[chain] = 0;
    end

    for (int edge_count = 0; edge_count < edges; edge_count++) begin
      foreach (LENGTH[chain]) scan_in[chain] = (edge_count < PATTERN) ? pattern_bit(chain, edge_count) : 1'b0;
      #(PERIOD / 2.0) shift_clk = 1'b1;
      #(PERIOD / 2.0) shift_clk = 1'b0;
      #(PERIOD / 4.0);

      // scan_out after edge_count + 1 edges
      foreach (LENGTH[chain]) begin
        automatic int shifted = edge_count + 1 - LENGTH[chain];
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_count + 1;
        if (shifted < 0 || shifted >= PATTERN) continue;
        expected = pattern_bit(chain, shifted) ^ logic'(LENGTH[chain] % 2);
        if (scan_out[chain] === expected) begin
          matched[chain]++;
        end else begin
          fail($sformatf("chain %0d: bit %0d of the pattern came out as %b after %0d edges, expected %b",
                         chain, shifted, scan_out[chain], edge_count + 1, expected));
        end
      end
      #(PERIOD / 4.0);
    end

    // RESULTS
    foreach (LENGTH[chain]) begin
      if (first_known[chain] != LENGTH[chain]) begin
        fail($sformatf("chain %0d: first known bit after %0d edges, against a length of %0d",
                       chain, first_known[chain], LENGTH[chain]));
      end
      $display("chain %0d: scan_in[%0d] to scan_out[%0d], %0d flops, %s, first known after %s edges, %0d of %0d bits",
               chain, chain, chain, LENGTH[chain], (LENGTH[chain] % 2) ? "inverting" : "not inverting",
               (first_known[chain] < 0) ? "no" : $sformatf("%0d", first_known[chain]), matched[chain], PATTERN);
    end
    if (errors > 0) begin
      $display("SCAN FAIL %s: %0d errors in %0d chains", `SCAN_DESIGN, errors, BITS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS %s: %0d chains, %0d edges, %0d bits each", `SCAN_DESIGN, BITS, edges, PATTERN);
    $finish;
  end

endmodule
