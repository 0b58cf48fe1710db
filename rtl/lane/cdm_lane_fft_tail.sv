// FFT stages 6 and 7, whose twiddles are only 1 and -j, and the FFT output register.
module cdm_lane_fft_tail (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               advance,    // one FFT step, forced on in reset
  input  logic               scan_en,
  input  logic signed [20:0] in_i,
  input  logic signed [20:0] in_q,
  input  logic [1:0]         in_index,
  output logic signed [22:0] out_i,
  output logic signed [22:0] out_q
);

  logic gated_clk;

  cdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // STAGE 6 INPUT
  logic signed [20:0] x6_i;
  logic signed [20:0] x6_q;
  logic [1:0]         index6;

  always_ff @(posedge gated_clk) begin
    x6_i <= in_i;
    x6_q <= in_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      index6 <= '0;
    end else begin
      index6 <= in_index;
    end
  end

  // STAGE 6 BUTTERFLY
  logic signed [21:0] feedback6_i;
  logic signed [21:0] feedback6_q;
  logic signed [21:0] out6_i;
  logic signed [21:0] out6_q;
  logic signed [21:0] loop6_i;
  logic signed [21:0] loop6_q;

  always_comb begin
    if (index6[1]) begin
      out6_i = feedback6_i + 22'(x6_i);
      out6_q = feedback6_q + 22'(x6_q);
      loop6_i = feedback6_i - 22'(x6_i);
      loop6_q = feedback6_q - 22'(x6_q);
    end else begin
      out6_i = feedback6_i;
      out6_q = feedback6_q;
      loop6_i = 22'(x6_i);
      loop6_q = 22'(x6_q);
    end
  end

  // STAGE 6 FEEDBACK
  // The second difference of each block turns by -j, which is (q, -i) with -i saturated. The
  // negated real part is formed beside the difference so that no carry chain follows the
  // register.
  logic signed [21:0] difference6_i;
  logic signed [21:0] difference6_q;
  logic signed [22:0] reverse6_i;
  logic               turn6;
  logic signed [21:0] negated6_i;

  always_ff @(posedge gated_clk) begin
    difference6_i <= loop6_i;
    difference6_q <= loop6_q;
    reverse6_i <= 23'(x6_i) - 23'(feedback6_i);
    turn6 <= index6[1] & index6[0];
  end

  assign negated6_i = (reverse6_i[22] == reverse6_i[21]) ? reverse6_i[21:0] : 22'sd2097151;

  always_ff @(posedge gated_clk) begin
    if (turn6) begin
      feedback6_i <= difference6_q;
      feedback6_q <= negated6_i;
    end else begin
      feedback6_i <= difference6_i;
      feedback6_q <= difference6_q;
    end
  end

  // STAGE 7 INPUT
  logic signed [21:0] x7_i;
  logic signed [21:0] x7_q;
  logic               index7;

  always_ff @(posedge gated_clk) begin
    x7_i <= out6_i;
    x7_q <= out6_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      index7 <= 1'b0;
    end else begin
      index7 <= index6[0];
    end
  end

  // STAGE 7 BUTTERFLY AND FEEDBACK
  logic signed [22:0] feedback7_i;
  logic signed [22:0] feedback7_q;

  always_ff @(posedge gated_clk) begin
    if (index7) begin
      feedback7_i <= feedback7_i - 23'(x7_i);
      feedback7_q <= feedback7_q - 23'(x7_q);
      out_i <= feedback7_i + 23'(x7_i);
      out_q <= feedback7_q + 23'(x7_q);
    end else begin
      feedback7_i <= 23'(x7_i);
      feedback7_q <= 23'(x7_q);
      out_i <= feedback7_i;
      out_q <= feedback7_q;
    end
  end

endmodule
