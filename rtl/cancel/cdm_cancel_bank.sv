// Two banks of the targets' amplitudes for the generators, one for the channel in use and one filled ahead.
module cdm_cancel_bank #(
  parameter int GENERATORS = 4
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
  input  logic                          write,
  input  logic                          write_bank,
  input  logic [2:0]                    write_slot,     // target
  input  logic                          from_store,     // else from the write port
  input  logic [127:0]                  bypass_data,
  input  logic [127:0]                  store_data,
  input  logic                          select_bank,
  input  logic                          select_cycle,   // cycle of the sample
  output logic [GENERATORS-1:0][127:0]  operand
);

  // SLOTS
  logic [127:0] write_data;
  logic [127:0] entry [2][8];

  assign write_data = from_store ? store_data : bypass_data;

  for (genvar b = 0; b < 2; b++) begin : g_bank
    for (genvar k = 0; k < 8; k++) begin : g_slot
      logic         slot_clk;
      logic [127:0] slot_q;

      cdm_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (!reset_n || (write && write_bank == 1'(b) && write_slot == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk)
        slot_q <= write_data;

      assign entry[b][k] = slot_q;
    end
  end

  // OPERANDS
  // Generator g takes target g in the first cycle of a sample and target g + GENERATORS in the
  // second. Where that target does not exist, both cycles name target g.
  for (genvar g = 0; g < GENERATORS; g++) begin : g_operand
    localparam int SECOND = g + GENERATORS < 8 ? g + GENERATORS : g;

    assign operand[g] = select_cycle ? entry[select_bank][SECOND] : entry[select_bank][g];
  end

endmodule
