`timescale 1ns / 1ps
module scan_shift_tb;

  localparam int PERIOD = 40;

  logic shift_clock = 1'b0;

  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // CHAINS
  `include "scan_shift_chains.svh"

  int out_checked [CHAINS];
  int out_failed [CHAINS];
  int flop_checked [CHAINS];
  int flop_failed [CHAINS];
  int reports;

  function automatic void report(string text);
    if (reports < 40)
      $display("MISMATCH %s", text);
    reports++;
  endfunction

  // The flop at position p (from scan_in) holds the bit that entered p + 1 edges ago.
  function automatic void check_flop(int chain, int position, int cycle, logic value, string name);
    logic expected;
    expected = pattern[chain][cycle - 1 - position];
    flop_checked[chain]++;
    if (value !== expected) begin
      flop_failed[chain]++;
      report($sformatf("chain %0d position %0d after edge %0d: %s holds %b, expected %b",
                       chain, position, cycle, name, value, expected));
    end
  endfunction

  function automatic void check_out(int chain, int cycle);
    logic expected;
    expected = pattern[chain][cycle - length[chain]];
    out_checked[chain]++;
    if (scan_out[chain] !== expected) begin
      out_failed[chain]++;
      report($sformatf("chain %0d scan_out after edge %0d: %b, expected %b",
                       chain, cycle, scan_out[chain], expected));
    end
  endfunction

  // SHIFT
  // Every clock has risen by half a period after an edge of shift_clock, so the chains are sampled and
  // scan_in moves there.
  initial begin
    bit passed;
    load_patterns();
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(posedge shift_clock);
      #(PERIOD / 2);
      for (int chain = 0; chain < CHAINS; chain++)
        if (cycle >= length[chain])
          check_out(chain, cycle);
      if (cycle > CYCLES - WINDOW)
        peek(cycle);
      if (cycle < CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = pattern[chain][cycle];
    end

    // SUMMARY
    passed = 1'b1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit chain_passed;
      chain_passed = out_failed[chain] == 0 && flop_failed[chain] == 0
                     && out_checked[chain] > 0 && flop_checked[chain] == length[chain] * WINDOW;
      passed &= chain_passed;
      $display("CHAIN %0d %s %0d flops: scan_out %0d of %0d, flops %0d of %0d %s",
               chain, clock[chain], length[chain],
               out_checked[chain] - out_failed[chain], out_checked[chain],
               flop_checked[chain] - flop_failed[chain], flop_checked[chain],
               chain_passed ? "PASS" : "FAIL");
    end
    if (passed) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
