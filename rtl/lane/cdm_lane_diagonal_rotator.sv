// Butterfly difference and rotation by a multiple of 45 degrees for FFT stage 5, four cycles deep.
module cdm_lane_diagonal_rotator #(
  parameter int WIDTH = 21
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] feedback_i,
  input  logic signed [WIDTH-1:0] feedback_q,
  input  logic signed [WIDTH-1:0] sample_i,
  input  logic signed [WIDTH-1:0] sample_q,
  input  logic                    second_half,  // rotate feedback - sample, else pass sample
  input  logic [1:0]              position,     // twiddle W[16 position] in the second half
  output logic signed [WIDTH-1:0] rotated_i,
  output logic signed [WIDTH-1:0] rotated_q
);

  // C and S of W[16] and W[48] are both 11585 in magnitude, so each result is one operand
  // times 11585: W[16] gives (q + i, q - i) and W[48] gives (q - i, -q - i). The stage has a
  // span of four, so the difference is formed here rather than in a register of its own.
  localparam int SUM = WIDTH + 16;
  localparam logic [SUM-1:0] ROUNDING = SUM'(8192);
  localparam logic [SUM-1:0] NEGATED_ROUNDING = SUM'(8192 + 2 * 11585);

  // 11585 is the sum of 2^shift(k) for k = 0 to 5
  function automatic int shift(input int k);
    case (k)
      0:       return 0;
      1:       return 6;
      2:       return 8;
      3:       return 10;
      4:       return 11;
      default: return 13;
    endcase
  endfunction

  function automatic logic [2*SUM-1:0] compress(input logic [SUM-1:0] a, input logic [SUM-1:0] b, input logic [SUM-1:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [WIDTH+1:0] value);
    logic signed [WIDTH-1:0] result;
    if (value[WIDTH+1:WIDTH-1] == '0 || value[WIDTH+1:WIDTH-1] == '1) begin
      result = value[WIDTH-1:0];
    end else begin
      result = {value[WIDTH+1], {(WIDTH-1){~value[WIDTH+1]}}};
    end
    return result;
  endfunction

  // DIFFERENCE AND OPERANDS
  // With v = feedback - sample, the operands v.q + v.i and v.q - v.i are sums of the four
  // inputs, kept in carry-save form over the full product width so that each half can be
  // multiplied on its own. A subtracted input enters inverted, and the one it leaves out is
  // placed in the free lowest bit of a carry vector.
  logic [SUM-1:0] feedback_i_wide;
  logic [SUM-1:0] feedback_q_wide;
  logic [SUM-1:0] sample_i_wide;
  logic [SUM-1:0] sample_q_wide;
  logic [SUM-1:0] plus_stage1 [2];
  logic [SUM-1:0] minus_stage1 [2];
  logic [SUM-1:0] plus_stage2 [2];
  logic [SUM-1:0] minus_stage2 [2];

  assign feedback_i_wide = SUM'(feedback_i);
  assign feedback_q_wide = SUM'(feedback_q);
  assign sample_i_wide = SUM'(sample_i);
  assign sample_q_wide = SUM'(sample_q);

  always_comb begin
    {plus_stage1[1], plus_stage1[0]} = compress(feedback_q_wide, ~sample_q_wide, feedback_i_wide);
    {minus_stage1[1], minus_stage1[0]} = compress(feedback_q_wide, ~sample_q_wide, ~feedback_i_wide);
    plus_stage1[1][0] = 1'b1;
    minus_stage1[1][0] = 1'b1;
    {plus_stage2[1], plus_stage2[0]} = compress(plus_stage1[0], plus_stage1[1], ~sample_i_wide);
    {minus_stage2[1], minus_stage2[0]} = compress(minus_stage1[0], minus_stage1[1], sample_i_wide);
    plus_stage2[1][0] = 1'b1;
    minus_stage2[1][0] = 1'b1;
  end

  logic [SUM-1:0]          plus_operand [2];
  logic [SUM-1:0]          minus_operand [2];
  logic signed [WIDTH-1:0] first_i;
  logic signed [WIDTH-1:0] first_q;
  logic [1:0]              first_turn;

  always_ff @(posedge clk) begin
    for (int k = 0; k < $size(plus_operand); k++) begin
      plus_operand[k] <= plus_stage2[k];
      minus_operand[k] <= minus_stage2[k];
    end
    if (second_half) begin
      first_i <= feedback_i - sample_i;
      first_q <= feedback_q - sample_q;
      first_turn <= position;
    end else begin
      first_i <= sample_i;
      first_q <= sample_q;
      first_turn <= 2'd0;
    end
  end

  // PRODUCTS IN CARRY-SAVE FORM
  // W[48] needs -(v.q + v.i), taken as both halves inverted plus 2; the 2 times 11585 goes
  // into the rounding constant.
  logic           backward;
  logic [SUM-1:0] real_operand [2];
  logic [SUM-1:0] imag_operand [2];
  logic [SUM-1:0] real_rows [13];
  logic [SUM-1:0] imag_rows [13];
  logic [SUM-1:0] real_level1 [9];
  logic [SUM-1:0] imag_level1 [9];
  logic [SUM-1:0] real_level2 [6];
  logic [SUM-1:0] imag_level2 [6];
  logic [SUM-1:0] real_level3 [4];
  logic [SUM-1:0] imag_level3 [4];
  logic [SUM-1:0] real_level4 [3];
  logic [SUM-1:0] imag_level4 [3];
  logic [SUM-1:0] real_level5 [2];
  logic [SUM-1:0] imag_level5 [2];

  assign backward = first_turn == 2'd3;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      real_operand[h] = backward ? minus_operand[h] : plus_operand[h];
      imag_operand[h] = backward ? ~plus_operand[h] : minus_operand[h];
      for (int k = 0; k < 6; k++) begin
        real_rows[6*h + k] = real_operand[h] << shift(k);
        imag_rows[6*h + k] = imag_operand[h] << shift(k);
      end
    end
    real_rows[12] = ROUNDING;
    imag_rows[12] = backward ? NEGATED_ROUNDING : ROUNDING;

    for (int k = 0; k < 4; k++) begin
      {real_level1[2*k+1], real_level1[2*k]} = compress(real_rows[3*k], real_rows[3*k+1], real_rows[3*k+2]);
      {imag_level1[2*k+1], imag_level1[2*k]} = compress(imag_rows[3*k], imag_rows[3*k+1], imag_rows[3*k+2]);
    end
    real_level1[8] = real_rows[12];
    imag_level1[8] = imag_rows[12];

    for (int k = 0; k < 3; k++) begin
      {real_level2[2*k+1], real_level2[2*k]} = compress(real_level1[3*k], real_level1[3*k+1], real_level1[3*k+2]);
      {imag_level2[2*k+1], imag_level2[2*k]} = compress(imag_level1[3*k], imag_level1[3*k+1], imag_level1[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      {real_level3[2*k+1], real_level3[2*k]} = compress(real_level2[3*k], real_level2[3*k+1], real_level2[3*k+2]);
      {imag_level3[2*k+1], imag_level3[2*k]} = compress(imag_level2[3*k], imag_level2[3*k+1], imag_level2[3*k+2]);
    end

    {real_level4[1], real_level4[0]} = compress(real_level3[0], real_level3[1], real_level3[2]);
    real_level4[2] = real_level3[3];
    {imag_level4[1], imag_level4[0]} = compress(imag_level3[0], imag_level3[1], imag_level3[2]);
    imag_level4[2] = imag_level3[3];

    {real_level5[1], real_level5[0]} = compress(real_level4[0], real_level4[1], real_level4[2]);
    {imag_level5[1], imag_level5[0]} = compress(imag_level4[0], imag_level4[1], imag_level4[2]);
  end

  logic [SUM-1:0]          real_partial [2];
  logic [SUM-1:0]          imag_partial [2];
  logic signed [WIDTH-1:0] second_i;
  logic signed [WIDTH-1:0] second_q;
  logic [1:0]              second_turn;

  always_ff @(posedge clk) begin
    for (int k = 0; k < $size(real_partial); k++) begin
      real_partial[k] <= real_level5[k];
      imag_partial[k] <= imag_level5[k];
    end
    second_i <= first_i;
    second_q <= first_q;
    second_turn <= first_turn;
  end

  // UPPER SUM
  // Only bits 14 and up are kept; the lower bits give a carry that is added in the last cycle.
  logic [WIDTH+1:0]        real_upper;
  logic [WIDTH+1:0]        imag_upper;
  logic                    real_carry;
  logic                    imag_carry;
  logic signed [WIDTH-1:0] third_i;
  logic signed [WIDTH-1:0] third_q;
  logic [1:0]              third_turn;

  always_ff @(posedge clk) begin
    real_upper <= real_partial[0][SUM-1:14] + real_partial[1][SUM-1:14];
    imag_upper <= imag_partial[0][SUM-1:14] + imag_partial[1][SUM-1:14];
    real_carry <= 1'((15'(real_partial[0][13:0]) + 15'(real_partial[1][13:0])) >> 14);
    imag_carry <= 1'((15'(imag_partial[0][13:0]) + 15'(imag_partial[1][13:0])) >> 14);
    third_i <= second_i;
    third_q <= second_q;
    third_turn <= second_turn;
  end

  // RESULT
  // W[0] passes v, and W[32] gives (q, -i) with -i saturated.
  logic signed [WIDTH-1:0] negated_i;

  assign negated_i = (third_i == {1'b1, {(WIDTH-1){1'b0}}}) ? {1'b0, {(WIDTH-1){1'b1}}} : -third_i;

  always_ff @(posedge clk) begin
    case (third_turn)
      2'd0: begin
        rotated_i <= third_i;
        rotated_q <= third_q;
      end
      2'd2: begin
        rotated_i <= third_q;
        rotated_q <= negated_i;
      end
      default: begin
        rotated_i <= saturate(real_upper + (WIDTH+2)'(real_carry));
        rotated_q <= saturate(imag_upper + (WIDTH+2)'(imag_carry));
      end
    endcase
  end

endmodule
