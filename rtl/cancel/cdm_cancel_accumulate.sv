// Sum of the generators' contributions over all targets of a sample.
module cdm_cancel_accumulate #(
  parameter int GENERATORS = 4
) (
  input  logic                         clk,
  input  logic                         clear,          // start of a run
  input  logic [3:0]                   targets,
  input  logic                         part_cycle,     // cycle of the sample in part_real and part_imag
  input  logic [GENERATORS-1:0][18:0]  part_real,
  input  logic [GENERATORS-1:0][18:0]  part_imag,
  input  logic                         group_valid,
  input  logic                         group_first,
  output logic [21:0]                  total_real,
  output logic [21:0]                  total_imag
);

  localparam int GROUPS = (GENERATORS + 3) / 4;

  // GROUP SUMS
  // A generator whose target of this cycle is not in the list adds nothing, whatever its
  // registers hold. Each group of four is summed in carry-save form with one final adder.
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
      active[g] = 5'(g) + (part_cycle ? 5'(GENERATORS) : 5'd0) < {1'b0, targets};
      term_real[g] = active[g] ? 21'(signed'(part_real[g])) : 21'd0;
      term_imag[g] = active[g] ? 21'(signed'(part_imag[g])) : 21'd0;
    end
  end

  always_ff @(posedge clk)
    for (int h = 0; h < GROUPS; h++) begin
      group_real_q[h] <= sum_four(term_real[4*h], term_real[4*h+1], term_real[4*h+2], term_real[4*h+3]);
      group_imag_q[h] <= sum_four(term_imag[4*h], term_imag[4*h+1], term_imag[4*h+2], term_imag[4*h+3]);
    end

  // SAMPLE TOTAL
  logic [21:0] base_real;
  logic [21:0] base_imag;
  logic [21:0] sum_real;
  logic [21:0] sum_imag;

  assign base_real = group_first ? 22'd0 : total_real;
  assign base_imag = group_first ? 22'd0 : total_imag;

  if (GROUPS == 1) begin : g_one_group
    assign sum_real = base_real + 22'(signed'(group_real_q[0]));
    assign sum_imag = base_imag + 22'(signed'(group_imag_q[0]));
  end else begin : g_two_groups
    function automatic logic [21:0] sum_three(input logic [21:0] a, input logic [21:0] b,
                                              input logic [21:0] c);
      return (a ^ b ^ c) + (((a & b) | (a & c) | (b & c)) << 1);
    endfunction

    assign sum_real = sum_three(base_real, 22'(signed'(group_real_q[0])), 22'(signed'(group_real_q[1])));
    assign sum_imag = sum_three(base_imag, 22'(signed'(group_imag_q[0])), 22'(signed'(group_imag_q[1])));
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      total_real <= '0;
      total_imag <= '0;
    end else if (group_valid) begin
      total_real <= sum_real;
      total_imag <= sum_imag;
    end
  end

endmodule
