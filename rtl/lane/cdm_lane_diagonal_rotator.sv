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

  // C and S of W[16] and W[48] are both 11585 in magnitude, so with v = feedback - sample
  // each result is one operand times 11585: W[16] gives (i + q, q - i), W[48] (q - i, -i - q).
  // The stage has a span of four, so the difference is formed here rather than in a register
  // of its own.
  localparam int OPERAND = WIDTH + 2;
  localparam int SUM = WIDTH + 16;
  localparam int SHIFT [6] = '{0, 6, 8, 10, 11, 13};

  // Rows are kept unsigned with their sign bit inverted; this constant takes that back and
  // adds the rounding term.
  function automatic logic [SUM-1:0] bias();
    logic [SUM-1:0] total;
    total = SUM'(8192);
    for (int k = 0; k < 6; k++) begin
      total = total - (SUM'(1) << (OPERAND - 1 + SHIFT[k]));
    end
    return total;
  endfunction

  localparam logic [SUM-1:0] BIAS = bias();

  function automatic logic [2*OPERAND-1:0] compress_operand(
    input logic [OPERAND-1:0] a,
    input logic [OPERAND-1:0] b,
    input logic [OPERAND-1:0] c
  );
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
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
  // Each operand is a signed sum of the four inputs. A subtracted input enters inverted, and
  // the one it leaves out is placed in the free lowest bit of a carry vector.
  logic               backward;
  logic [OPERAND-1:0] feedback_i_wide;
  logic [OPERAND-1:0] feedback_q_wide;
  logic [OPERAND-1:0] sample_i_wide;
  logic [OPERAND-1:0] sample_q_wide;
  logic [OPERAND-1:0] real_terms [4];
  logic [OPERAND-1:0] imag_terms [4];
  logic [OPERAND-1:0] real_stage1 [2];
  logic [OPERAND-1:0] imag_stage1 [2];
  logic [OPERAND-1:0] real_stage2 [2];
  logic [OPERAND-1:0] imag_stage2 [2];

  assign backward = position == 2'd3;
  assign feedback_i_wide = OPERAND'(feedback_i);
  assign feedback_q_wide = OPERAND'(feedback_q);
  assign sample_i_wide = OPERAND'(sample_i);
  assign sample_q_wide = OPERAND'(sample_q);

  always_comb begin
    real_terms[0] = feedback_q_wide;
    real_terms[1] = ~sample_q_wide;
    real_terms[2] = feedback_i_wide ^ {OPERAND{backward}};
    real_terms[3] = sample_i_wide ^ {OPERAND{~backward}};
    imag_terms[0] = feedback_q_wide ^ {OPERAND{backward}};
    imag_terms[1] = sample_q_wide ^ {OPERAND{~backward}};
    imag_terms[2] = ~feedback_i_wide;
    imag_terms[3] = sample_i_wide;

    {real_stage1[1], real_stage1[0]} = compress_operand(real_terms[0], real_terms[1], real_terms[2]);
    {imag_stage1[1], imag_stage1[0]} = compress_operand(imag_terms[0], imag_terms[1], imag_terms[2]);
    real_stage1[1][0] = 1'b1;
    imag_stage1[1][0] = 1'b1;

    {real_stage2[1], real_stage2[0]} = compress_operand(real_stage1[0], real_stage1[1], real_terms[3]);
    {imag_stage2[1], imag_stage2[0]} = compress_operand(imag_stage1[0], imag_stage1[1], imag_terms[3]);
    real_stage2[1][0] = 1'b1;
    imag_stage2[1][0] = 1'b1;
  end

  logic signed [OPERAND-1:0] real_operand;
  logic signed [OPERAND-1:0] imag_operand;
  logic signed [WIDTH-1:0]   first_i;
  logic signed [WIDTH-1:0]   first_q;
  logic [1:0]                first_turn;

  always_ff @(posedge clk) begin
    real_operand <= real_stage2[0] + real_stage2[1];
    imag_operand <= imag_stage2[0] + imag_stage2[1];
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
  logic [SUM-1:0] real_rows [7];
  logic [SUM-1:0] imag_rows [7];
  logic [SUM-1:0] real_level1 [5];
  logic [SUM-1:0] imag_level1 [5];
  logic [SUM-1:0] real_level2 [4];
  logic [SUM-1:0] imag_level2 [4];
  logic [SUM-1:0] real_level3 [3];
  logic [SUM-1:0] imag_level3 [3];
  logic [SUM-1:0] real_level4 [2];
  logic [SUM-1:0] imag_level4 [2];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      real_rows[k] = SUM'({~real_operand[OPERAND-1], real_operand[OPERAND-2:0]}) << SHIFT[k];
      imag_rows[k] = SUM'({~imag_operand[OPERAND-1], imag_operand[OPERAND-2:0]}) << SHIFT[k];
    end
    real_rows[6] = BIAS;
    imag_rows[6] = BIAS;

    {real_level1[1], real_level1[0]} = compress(real_rows[0], real_rows[1], real_rows[2]);
    {real_level1[3], real_level1[2]} = compress(real_rows[3], real_rows[4], real_rows[5]);
    real_level1[4] = real_rows[6];
    {imag_level1[1], imag_level1[0]} = compress(imag_rows[0], imag_rows[1], imag_rows[2]);
    {imag_level1[3], imag_level1[2]} = compress(imag_rows[3], imag_rows[4], imag_rows[5]);
    imag_level1[4] = imag_rows[6];

    {real_level2[1], real_level2[0]} = compress(real_level1[0], real_level1[1], real_level1[2]);
    real_level2[2] = real_level1[3];
    real_level2[3] = real_level1[4];
    {imag_level2[1], imag_level2[0]} = compress(imag_level1[0], imag_level1[1], imag_level1[2]);
    imag_level2[2] = imag_level1[3];
    imag_level2[3] = imag_level1[4];

    {real_level3[1], real_level3[0]} = compress(real_level2[0], real_level2[1], real_level2[2]);
    real_level3[2] = real_level2[3];
    {imag_level3[1], imag_level3[0]} = compress(imag_level2[0], imag_level2[1], imag_level2[2]);
    imag_level3[2] = imag_level2[3];

    {real_level4[1], real_level4[0]} = compress(real_level3[0], real_level3[1], real_level3[2]);
    {imag_level4[1], imag_level4[0]} = compress(imag_level3[0], imag_level3[1], imag_level3[2]);
  end

  logic [SUM-1:0]          real_partial [2];
  logic [SUM-1:0]          imag_partial [2];
  logic signed [WIDTH-1:0] second_i;
  logic signed [WIDTH-1:0] second_q;
  logic [1:0]              second_turn;

  always_ff @(posedge clk) begin
    real_partial <= real_level4;
    imag_partial <= imag_level4;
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
