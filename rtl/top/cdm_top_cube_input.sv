// Cube stream input register, placed beside the cube_ pins.
module cdm_top_cube_input (
  input  logic         clk,
  input  logic         reset_n,

  // CUBE PORT
  input  logic         cube_valid,
  input  logic         cube_ready,
  input  logic [127:0] cube_data,
  input  logic         cube_last,
  input  logic [9:0]   cube_gate,

  // BEAT TAKEN IN THE LAST CYCLE
  output logic         beat_valid,
  output logic [127:0] beat_data,
  output logic         beat_last,
  output logic [9:0]   beat_gate
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= cube_valid & cube_ready;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= cube_data;
    beat_last <= cube_last;
    beat_gate <= cube_gate;
  end

endmodule
