// Reset pipelines of the clk and axi_clk domains, with their reset-done flags.
module cdm_top_reset (
  input  logic       clk,
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  output logic       core_alive,       // rst_n as sampled at the port
  output logic       core_reset_n,     // reset of the top's own clk logic
  output logic [4:0] partition_rst_n,  // lanes 0 to 3, then the cancellation
  output logic       core_done,
  output logic       axi_alive,        // axi_rst_n as sampled, reset of the front end
  output logic       axi_done
);

  logic core_stage;

  // CORE PIPELINE
  always_ff @(posedge clk) begin
    core_alive <= rst_n;
    core_reset_n <= core_alive;
    partition_rst_n <= {5{core_reset_n}};
    core_stage <= core_reset_n;
    core_done <= core_stage;
  end

  // AXI PIPELINE
  always_ff @(posedge axi_clk) begin
    axi_alive <= axi_rst_n;
    axi_done <= axi_alive;
  end

endmodule
