// Re-spread generator: one target's contribution to one sample a cycle, in a four-stage pipeline.
module cdm_cancel_generator
  import cdm_twiddle_pkg::*;
(
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         enable,
  input  logic [127:0] amplitude,    // lane l in bits 32l+31:32l
  input  logic [3:0]   code_bits,
  input  logic [1:0][6:0] phases,  // targets of the sample's first and second cycle
  input  logic         cycle,     // cycle of the sample
  output logic [18:0]  part_real,
  output logic [18:0]  part_imag
);

  // Rotation products are summed modulo 2^33, which holds every exact result.
  localparam int WIDTH = 33;

  typedef logic [WIDTH-1:0] row_t;
  typedef logic [16:0][WIDTH-1:0] product_rows_t;
  typedef logic [2:0][WIDTH-1:0] compressed_rows_t;

  // CLOCK GATE
  logic generator_clk;

  cdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (generator_clk)
  );

  // CODE SIGNS
  // A negated lane is inverted, and the ones that complete the negations make a fourth term.
  // Lanes 0 to 2 and that term go through two carry-save steps here, which leaves the despread
  // sum of the next stage three terms. The ones were once added to lane 0 by a carry chain, which
  // lay on the longest path from the sequencer's cycle select (17 ps short at the slow corner in
  // the run cancel-05).
  function automatic logic [37:0] carry_save_19(input logic [18:0] a, input logic [18:0] b,
                                                input logic [18:0] c);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  logic [4:0]  negations;
  logic [15:0] spread [4][2];     // lane, then real and imaginary part
  logic [37:0] lanes_reduced [2];
  logic [18:0] sum_q [2];
  logic [18:0] carry_q [2];
  logic [15:0] last_q [2];
  logic [1:0][6:0] phases_q;
  logic        cycle_q;

  assign negations = 5'(code_bits[0]) + 5'(code_bits[1]) + 5'(code_bits[2]) + 5'(code_bits[3]);

  always_comb
    for (int l = 0; l < 4; l++)
      for (int part = 0; part < 2; part++)
        spread[l][part] = amplitude[32*l+16*part +: 16] ^ {16{code_bits[l]}};

  always_comb
    for (int part = 0; part < 2; part++)
      lanes_reduced[part] = carry_save_19(19'(signed'(spread[0][part])), 19'(signed'(spread[1][part])),
                                          19'(signed'(spread[2][part])));

  always_ff @(posedge generator_clk) begin
    for (int part = 0; part < 2; part++) begin
      {carry_q[part], sum_q[part]} <= carry_save_19(lanes_reduced[part][18:0], lanes_reduced[part][37:19],
                                                    19'(negations));
      last_q[part] <= spread[3][part];
    end
    phases_q <= phases;
    cycle_q <= cycle;
  end

  // DESPREAD SUM
  // The sum takes 19 bits: four lanes of -32768, all negated, give +131072.
  logic [37:0] reduced [2];
  logic [18:0] despread [2];

  always_comb
    for (int part = 0; part < 2; part++) begin
      reduced[part] = carry_save_19(sum_q[part], carry_q[part], 19'(signed'(last_q[part])));
      despread[part] = reduced[part][18:0] + reduced[part][37:19];
    end

  // TWIDDLE
  // The table entries are recoded here into radix-4 Booth digits, each a sign and a choice of
  // one or two times the multiplicand.
  logic [18:0] despread_real_q;
  logic [18:0] despread_imag_q;
  logic [7:0]  cos_negative_q;
  logic [7:0]  cos_one_q;
  logic [7:0]  cos_two_q;
  logic [7:0]  sin_negative_q;
  logic [7:0]  sin_one_q;
  logic [7:0]  sin_two_q;
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [16:0] cos_window;
  logic [16:0] sin_window;

  // The phase is chosen after its registers. Synthesis moves a register that feeds the table
  // straight to the table's output, which put the sequencer's cycle select, the choice and the
  // table on one path (12 ps short at the slow corner in the run cancel-06).
  logic [6:0] phase;

  assign phase = cycle_q ? phases_q[1] : phases_q[0];
  assign cosine = twiddle_cos(phase);
  assign sine = twiddle_sin(phase);
  assign cos_window = {cosine, 1'b0};
  assign sin_window = {sine, 1'b0};

  always_ff @(posedge generator_clk) begin
    despread_real_q <= despread[0];
    despread_imag_q <= despread[1];
    for (int j = 0; j < 8; j++) begin
      cos_negative_q[j] <= cos_window[2*j+2];
      cos_one_q[j] <= cos_window[2*j+1] ^ cos_window[2*j];
      cos_two_q[j] <= (cos_window[2*j+2] ^ cos_window[2*j+1]) & ~(cos_window[2*j+1] ^ cos_window[2*j]);
      sin_negative_q[j] <= sin_window[2*j+2];
      sin_one_q[j] <= sin_window[2*j+1] ^ sin_window[2*j];
      sin_two_q[j] <= (sin_window[2*j+2] ^ sin_window[2*j+1]) & ~(sin_window[2*j+1] ^ sin_window[2*j]);
    end
  end

  // PARTIAL PRODUCTS
  // Each row is a digit times the multiplicand in 20 bits, inverted when the digit is negative, with
  // its sign bit inverted. The sign weights that this leaves out are summed once into a constant row,
  // so no row is sign-extended. The +1 that completes a negation goes into the two free bits below
  // the next row of the same product, and for the last digits into the constant row. A zero digit
  // with its sign set gives all ones plus that +1, which is zero.
  localparam logic [63:0] SIGN_WEIGHTS = 64'd21845 << 20;   // twice the sum of 2^(19+2j), j = 0 to 7
  localparam row_t        CONSTANT = row_t'(64'd8192 - SIGN_WEIGHTS);

  function automatic row_t partial(input logic [18:0] value, input logic one, input logic two,
                                   input logic negative, input logic previous_negative,
                                   input int weight);
    logic [19:0] magnitude;
    logic [19:0] product;
    magnitude = one ? {value[18], value} : (two ? {value, 1'b0} : '0);
    product = magnitude ^ {20{negative}};
    return (row_t'({~product[19], product[18:0]}) << weight) | (row_t'(previous_negative) << weight >> 2);
  endfunction

  function automatic logic [2*WIDTH-1:0] carry_save(input row_t a, input row_t b, input row_t c);
    row_t sum;
    row_t carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // Rows 0 to 7 hold the first product, rows 8 to 15 the second and row 16 the constant.
  function automatic product_rows_t product_rows(input logic [18:0] first, input logic [7:0] first_one,
                                                 input logic [7:0] first_two,
                                                 input logic [7:0] first_negative,
                                                 input logic [18:0] second, input logic [7:0] second_one,
                                                 input logic [7:0] second_two,
                                                 input logic [7:0] second_negative);
    product_rows_t rows;
    logic [7:0]    first_previous;
    logic [7:0]    second_previous;
    first_previous = {first_negative[6:0], 1'b0};
    second_previous = {second_negative[6:0], 1'b0};
    for (int j = 0; j < 8; j++) begin
      rows[j] = partial(first, first_one[j], first_two[j], first_negative[j], first_previous[j], 2 * j);
      rows[j+8] = partial(second, second_one[j], second_two[j], second_negative[j], second_previous[j],
                          2 * j);
    end
    rows[16] = CONSTANT;
    rows[16][14] = first_negative[7] ^ second_negative[7];
    rows[16][15] = first_negative[7] & second_negative[7];
    return rows;
  endfunction

  product_rows_t real_rows;
  product_rows_t imag_rows;

  assign real_rows = product_rows(despread_real_q, cos_one_q, cos_two_q, cos_negative_q,
                                  despread_imag_q, sin_one_q, sin_two_q, ~sin_negative_q);
  assign imag_rows = product_rows(despread_real_q, sin_one_q, sin_two_q, sin_negative_q,
                                  despread_imag_q, cos_one_q, cos_two_q, cos_negative_q);

  // FIRST COMPRESSION, 17 ROWS TO 3
  function automatic compressed_rows_t compress(input product_rows_t rows);
    logic [11:0][WIDTH-1:0] first;
    logic [7:0][WIDTH-1:0]  second;
    logic [5:0][WIDTH-1:0]  third;
    logic [3:0][WIDTH-1:0]  fourth;
    compressed_rows_t       result;
    for (int i = 0; i < 5; i++)
      {first[2*i+1], first[2*i]} = carry_save(rows[3*i], rows[3*i+1], rows[3*i+2]);
    first[10] = rows[15];
    first[11] = rows[16];
    for (int i = 0; i < 4; i++)
      {second[2*i+1], second[2*i]} = carry_save(first[3*i], first[3*i+1], first[3*i+2]);
    for (int i = 0; i < 2; i++)
      {third[2*i+1], third[2*i]} = carry_save(second[3*i], second[3*i+1], second[3*i+2]);
    third[4] = second[6];
    third[5] = second[7];
    for (int i = 0; i < 2; i++)
      {fourth[2*i+1], fourth[2*i]} = carry_save(third[3*i], third[3*i+1], third[3*i+2]);
    {result[1], result[0]} = carry_save(fourth[0], fourth[1], fourth[2]);
    result[2] = fourth[3];
    return result;
  endfunction

  compressed_rows_t real_q;
  compressed_rows_t imag_q;

  always_ff @(posedge generator_clk) begin
    real_q <= compress(real_rows);
    imag_q <= compress(imag_rows);
  end

  // FINAL SUM
  // Bits 13:0 only round, so the contribution is bits 32:14.
  function automatic logic [18:0] resolve(input compressed_rows_t rows);
    row_t sum;
    row_t carry;
    {carry, sum} = carry_save(rows[0], rows[1], rows[2]);
    return 19'((sum + carry) >> 14);
  endfunction

  always_ff @(posedge generator_clk) begin
    part_real <= resolve(real_q);
    part_imag <= resolve(imag_q);
  end

endmodule
