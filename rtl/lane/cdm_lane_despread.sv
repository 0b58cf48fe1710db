// Multiplies each residual sample by the lane's code bit for its chirp.
module cdm_lane_despread (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [127:0] code,            // bit n for chirp n
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic [6:0]   sample_chirp,
  input  logic [3:0]   sample_channel,
  output logic         out_valid,
  output logic [31:0]  out_sample,      // zero when out_valid is low
  output logic [6:0]   out_chirp,
  output logic [3:0]   out_channel
);

  function automatic logic [15:0] negate(input logic signed [15:0] value);
    return (value == -16'sd32768) ? 16'sd32767 : -value;
  endfunction

  logic        flip;
  logic [31:0] despread;

  assign flip = code[sample_chirp];
  assign despread = flip ? {negate(sample_data[31:16]), negate(sample_data[15:0])} : sample_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sample_valid;
    end
  end

  // Idle cycles carry zero, which is also the flush input of the FFT.
  always_ff @(posedge clk) begin
    out_sample <= sample_valid ? despread : 32'd0;
    out_chirp <= sample_chirp;
    out_channel <= sample_channel;
  end

endmodule
