// Shifts a random pattern through every scan chain of one level's netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  logic clk = 1'b0;

  // CHAINS, CYCLES, chain_length and chain_parity from the trace
  `include "chains.svh"

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];

  `include "dut.svh"

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_bad [CHAINS];
  int failed;

  // Both clocks shift at 10 ns with their rising edges aligned
  always #5 clk = ~clk;

  // Inputs change and outputs are read on the falling edge, half a period
  // away from the registers' edge.
  initial begin
    $readmemh("stimulus.hex", stimulus);
    for (int k = 0; k < CHAINS; k++) begin
      compared[k] = 0;
      mismatches[k] = 0;
      first_bad[k] = -1;
    end
    scan_in = stimulus[0];

    for (int shift = 1; shift <= CYCLES; shift++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (shift >= chain_length(k)) begin
          compared[k]++;
          if (scan_out[k] !== (stimulus[shift - chain_length(k)][k] ^ chain_parity(k))) begin
            mismatches[k]++;
            if (first_bad[k] < 0)
              first_bad[k] = shift;
          end
        end
      end
      if (shift < CYCLES)
        scan_in = stimulus[shift];
    end

    // REPORT
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && compared[k] > chain_length(k)) begin
        $display("chain %0d: length %0d, %0d bits compared after %0d shifts, all match",
                 k, chain_length(k), compared[k], chain_length(k));
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d of %0d bits differ, first after %0d shifts",
                 k, chain_length(k), mismatches[k], compared[k], first_bad[k]);
      end
    end
    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL");
    $finish;
  end

endmodule
