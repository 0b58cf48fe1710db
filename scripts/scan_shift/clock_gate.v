// Behavioural model of the kit's ICG cells for the scan shift simulation.
// Yosys builds every other cell from its Liberty function, but leaves out the
// ICG cells, whose Liberty entry is a statetable. This follows that table: a
// latch open while CLK is low holds ENA or SE, and GCLK is CLK and the latch.
module cdm_scan_clock_gate (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enabled;

  always @(*)
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;

endmodule
