// Generators' contributions of a sample, summed by groups of four with the earlier cycles' part.
module cdm_cancel_accumulate #(
  parameter int GENERATORS = 4
) (
  input  logic                         clk,
  input  logic [3:0]                   targets,
  input  logic                         part_valid,
  input  logic                         part_cycle,     // cycle of the sample in part_real and part_imag
  input  logic [GENERATORS-1:0][18:0]  part_real,
  input  logic [GENERATORS-1:0][18:0]  part_imag,
  input  logic                         group_first,    // group sums hold a sample's first cycle
  output logic [2:0][21:0]             correction_real,
  output logic [2:0][21:0]             correction_imag
);

  localparam int GROUPS = (GENERATORS + 3) / 4;

  // GROUP SUMS
  // A generator whose target of this cycle is not in the list adds nothing, whatever its
  // registers hold, and no generator adds in a cycle without a sample, so the sums stay zero in
  // run 0. Each group of four is summed in carry-save form with one final adder.
  function automatic logic [20:0] sum_four(input logic [20:0] a, input logic [20:0] b,
                                           input logic [20:0] c, input logic [20:0] d);
    logic [20:0] sum;
    logic [20:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return (sum ^ carry ^ d) + (((sum & carry) | (sum & d) | (carry & d)) << 1);
  endfunction

  logic [GENERATORS-1:0] active;
  logic [20:0]           term_real [4*GROUPS];
  logic [20:0]           term_imag [4*GROUPS];
  logic [20:0]           group_real_q [GROUPS];
  logic [20:0]           group_imag_q [GROUPS];

  always_comb begin
    for (int g = 0; g < 4 * GROUPS; g++) begin
      term_real[g] = '0;
      term_imag[g] = '0;
    end
    for (int g = 0; g < GENERATORS; g++) begin
      active[g] = part_valid && 5'(g) + (part_cycle ? 5'(GENERATORS) : 5'd0) < {1'b0, targets};
      term_real[g] = active[g] ? 21'(signed'(part_real[g])) : 21'd0;
      term_imag[g] = active[g] ? 21'(signed'(part_imag[g])) : 21'd0;
    end
  end

  always_ff @(posedge clk)
    for (int h = 0; h < GROUPS; h++) begin
      group_real_q[h] <= sum_four(term_real[4*h], term_real[4*h+1], term_real[4*h+2], term_real[4*h+3]);
      group_imag_q[h] <= sum_four(term_imag[4*h], term_imag[4*h+1], term_imag[4*h+2], term_imag[4*h+3]);
    end

  // FIRST CYCLE
  // The residual side subtracts the group sums and, in the second cycle of a sample, the sum of
  // the first cycle, which is held here for one cycle.
  logic [21:0] cycle_real;
  logic [21:0] cycle_imag;
  logic [21:0] partial_real;
  logic [21:0] partial_imag;

  if (GROUPS == 1) begin : g_one_group
    assign cycle_real = 22'(signed'(group_real_q[0]));
    assign cycle_imag = 22'(signed'(group_imag_q[0]));
  end else begin : g_two_groups
    assign cycle_real = 22'(signed'(group_real_q[0])) + 22'(signed'(group_real_q[1]));
    assign cycle_imag = 22'(signed'(group_imag_q[0])) + 22'(signed'(group_imag_q[1]));
  end

  always_ff @(posedge clk) begin
    partial_real <= cycle_real;
    partial_imag <= cycle_imag;
  end

  assign correction_real[0] = group_first ? 22'd0 : partial_real;
  assign correction_imag[0] = group_first ? 22'd0 : partial_imag;

  for (genvar h = 0; h < 2; h++) begin : g_correction
    if (h < GROUPS) begin : g_group
      assign correction_real[h+1] = 22'(signed'(group_real_q[h]));
      assign correction_imag[h+1] = 22'(signed'(group_imag_q[h]));
    end else begin : g_none
      assign correction_real[h+1] = '0;
      assign correction_imag[h+1] = '0;
    end
  end

endmodule
