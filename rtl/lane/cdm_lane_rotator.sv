// Complex rotation of an FFT difference by a twiddle given as radix-4 digits, four cycles deep.
module cdm_lane_rotator #(
  parameter int WIDTH = 17
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value_i,
  input  logic signed [WIDTH-1:0] value_q,
  input  logic [23:0]             cosine_digits,  // C as eight {negative, two, one} digits
  input  logic [23:0]             sine_digits,    // S, the same way
  output logic signed [WIDTH-1:0] rotated_i,
  output logic signed [WIDTH-1:0] rotated_q
);

  // The result is (v.i C + v.q S + 8192) >> 14 and (v.q C - v.i S + 8192) >> 14. Each sum is
  // built from 16 partial-product rows, compressed in carry-save form over two cycles.
  localparam int ROW = WIDTH + 2;
  localparam int SUM = WIDTH + 16;
  localparam int ROWS = 19;

  // Every row is kept unsigned with its sign bit inverted; this constant takes back the
  // 2^(ROW-1) that the inversion adds to each of the 16 rows, and adds the rounding term.
  function automatic logic [SUM-1:0] bias();
    logic [SUM-1:0] total;
    total = SUM'(8192);
    for (int k = 0; k < 8; k++) begin
      total = total - (SUM'(2) << (ROW - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [SUM-1:0] BIAS = bias();

  function automatic logic [SUM-1:0] row(
    input logic signed [WIDTH-1:0] factor,
    input logic [2:0]              digit,
    input logic                    negate,
    input int                      position
  );
    logic signed [ROW-1:0] magnitude;
    logic [ROW-1:0]        bits;
    magnitude = digit[1] ? (ROW'(factor) <<< 1) : (digit[0] ? ROW'(factor) : '0);
    bits = magnitude ^ {ROW{digit[2] ^ (negate & (digit[1] | digit[0]))}};
    return SUM'({~bits[ROW-1], bits[ROW-2:0]}) << (2 * position);
  endfunction

  function automatic logic [SUM-1:0] carries(input logic [23:0] digits, input logic negate);
    logic [SUM-1:0] vector;
    vector = '0;
    for (int k = 0; k < 8; k++) begin
      vector[2 * k] = digits[3 * k + 2] ^ (negate & (digits[3 * k + 1] | digits[3 * k]));
    end
    return vector;
  endfunction

  function automatic logic [2*SUM-1:0] compress(input logic [SUM-1:0] a, input logic [SUM-1:0] b, input logic [SUM-1:0] c);
    logic [SUM-1:0] sum;
    logic [SUM-1:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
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

  // PARTIAL PRODUCTS
  logic [SUM-1:0] real_rows [ROWS];
  logic [SUM-1:0] imag_rows [ROWS];

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      real_rows[k] = row(value_i, cosine_digits[3*k +: 3], 1'b0, k);
      real_rows[8 + k] = row(value_q, sine_digits[3*k +: 3], 1'b0, k);
      imag_rows[k] = row(value_q, cosine_digits[3*k +: 3], 1'b0, k);
      imag_rows[8 + k] = row(value_i, sine_digits[3*k +: 3], 1'b1, k);
    end
    real_rows[16] = carries(cosine_digits, 1'b0);
    real_rows[17] = carries(sine_digits, 1'b0);
    real_rows[18] = BIAS;
    imag_rows[16] = carries(cosine_digits, 1'b0);
    imag_rows[17] = carries(sine_digits, 1'b1);
    imag_rows[18] = BIAS;
  end

  // FIRST COMPRESSION, 19 ROWS TO 4
  logic [SUM-1:0] real_level1 [13];
  logic [SUM-1:0] imag_level1 [13];
  logic [SUM-1:0] real_level2 [9];
  logic [SUM-1:0] imag_level2 [9];
  logic [SUM-1:0] real_level3 [6];
  logic [SUM-1:0] imag_level3 [6];
  logic [SUM-1:0] real_level4 [4];
  logic [SUM-1:0] imag_level4 [4];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      {real_level1[2*k+1], real_level1[2*k]} = compress(real_rows[3*k], real_rows[3*k+1], real_rows[3*k+2]);
      {imag_level1[2*k+1], imag_level1[2*k]} = compress(imag_rows[3*k], imag_rows[3*k+1], imag_rows[3*k+2]);
    end
    real_level1[12] = real_rows[18];
    imag_level1[12] = imag_rows[18];

    for (int k = 0; k < 4; k++) begin
      {real_level2[2*k+1], real_level2[2*k]} = compress(real_level1[3*k], real_level1[3*k+1], real_level1[3*k+2]);
      {imag_level2[2*k+1], imag_level2[2*k]} = compress(imag_level1[3*k], imag_level1[3*k+1], imag_level1[3*k+2]);
    end
    real_level2[8] = real_level1[12];
    imag_level2[8] = imag_level1[12];

    for (int k = 0; k < 3; k++) begin
      {real_level3[2*k+1], real_level3[2*k]} = compress(real_level2[3*k], real_level2[3*k+1], real_level2[3*k+2]);
      {imag_level3[2*k+1], imag_level3[2*k]} = compress(imag_level2[3*k], imag_level2[3*k+1], imag_level2[3*k+2]);
    end

    for (int k = 0; k < 2; k++) begin
      {real_level4[2*k+1], real_level4[2*k]} = compress(real_level3[3*k], real_level3[3*k+1], real_level3[3*k+2]);
      {imag_level4[2*k+1], imag_level4[2*k]} = compress(imag_level3[3*k], imag_level3[3*k+1], imag_level3[3*k+2]);
    end
  end

  logic [SUM-1:0] real_partial [4];
  logic [SUM-1:0] imag_partial [4];

  always_ff @(posedge clk) begin
    for (int k = 0; k < $size(real_partial); k++) begin
      real_partial[k] <= real_level4[k];
      imag_partial[k] <= imag_level4[k];
    end
  end

  // SECOND COMPRESSION
  // Only bits 14 and up are kept. The lower 14 bits give just a carry, which joins the upper
  // sum in the next cycle.
  logic [SUM-1:0] real_level5 [3];
  logic [SUM-1:0] imag_level5 [3];
  logic [SUM-1:0] real_level6 [2];
  logic [SUM-1:0] imag_level6 [2];

  always_comb begin
    {real_level5[1], real_level5[0]} = compress(real_partial[0], real_partial[1], real_partial[2]);
    {imag_level5[1], imag_level5[0]} = compress(imag_partial[0], imag_partial[1], imag_partial[2]);
    real_level5[2] = real_partial[3];
    imag_level5[2] = imag_partial[3];
    {real_level6[1], real_level6[0]} = compress(real_level5[0], real_level5[1], real_level5[2]);
    {imag_level6[1], imag_level6[0]} = compress(imag_level5[0], imag_level5[1], imag_level5[2]);
  end

  logic [WIDTH+1:0] real_upper [2];
  logic [WIDTH+1:0] imag_upper [2];
  logic             real_carry;
  logic             imag_carry;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      real_upper[k] <= real_level6[k][SUM-1:14];
      imag_upper[k] <= imag_level6[k][SUM-1:14];
    end
    real_carry <= 1'((15'(real_level6[0][13:0]) + 15'(real_level6[1][13:0])) >> 14);
    imag_carry <= 1'((15'(imag_level6[0][13:0]) + 15'(imag_level6[1][13:0])) >> 14);
  end

  // ROUNDED RESULT
  logic signed [WIDTH+1:0] real_shifted;
  logic signed [WIDTH+1:0] imag_shifted;

  always_ff @(posedge clk) begin
    real_shifted <= real_upper[0] + real_upper[1] + (WIDTH+2)'(real_carry);
    imag_shifted <= imag_upper[0] + imag_upper[1] + (WIDTH+2)'(imag_carry);
  end

  // SATURATION
  always_ff @(posedge clk) begin
    rotated_i <= saturate(real_shifted);
    rotated_q <= saturate(imag_shifted);
  end

endmodule
