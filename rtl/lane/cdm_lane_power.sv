// Power of each spectrum value and its integration over the 16 channels of a run.
module cdm_lane_power (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        value_valid,
  input  logic [3:0]  value_channel,
  input  logic [6:0]  value_index,     // FFT output order
  input  logic [31:0] value,
  output logic        pwr_valid,
  output logic [6:0]  pwr_bin,
  output logic [35:0] pwr_sum
);

  // p = I^2 + Q^2 is built from 16 radix-4 partial-product rows, compressed in carry-save
  // form over two cycles. p is at most 2^31, so 32 bits hold it exactly.
  localparam int ROW = 18;
  localparam int ROWS = 19;

  // Every row is kept unsigned with its sign bit inverted; this constant takes back the
  // 2^17 that the inversion adds to each of the 16 rows.
  function automatic logic [31:0] bias();
    logic [31:0] total;
    total = 32'd0;
    for (int k = 0; k < 8; k++) begin
      total = total - (32'd2 << (ROW - 1 + 2 * k));
    end
    return total;
  endfunction

  localparam logic [31:0] BIAS = bias();

  function automatic logic [2:0] digit(input logic [2:0] window);
    logic [2:0] result;
    case (window)
      3'b001, 3'b010: result = 3'b001;
      3'b011:         result = 3'b010;
      3'b100:         result = 3'b110;
      3'b101, 3'b110: result = 3'b101;
      default:        result = 3'b000;
    endcase
    return result;
  endfunction

  function automatic logic [31:0] row(input logic signed [15:0] factor, input logic [2:0] code, input int position);
    logic signed [ROW-1:0] magnitude;
    logic [ROW-1:0]        bits;
    magnitude = code[1] ? (ROW'(factor) <<< 1) : (code[0] ? ROW'(factor) : '0);
    bits = magnitude ^ {ROW{code[2]}};
    return 32'({~bits[ROW-1], bits[ROW-2:0]}) << (2 * position);
  endfunction

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    return {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // PARTIAL PRODUCTS
  logic signed [15:0] value_i;
  logic signed [15:0] value_q;
  logic [16:0]        window_i;
  logic [16:0]        window_q;
  logic [31:0]        rows [ROWS];

  assign value_i = value[15:0];
  assign value_q = value[31:16];
  assign window_i = {value_i, 1'b0};
  assign window_q = {value_q, 1'b0};

  always_comb begin
    rows[16] = 32'd0;
    rows[17] = 32'd0;
    for (int k = 0; k < 8; k++) begin
      rows[k] = row(value_i, digit(window_i[2*k +: 3]), k);
      rows[8 + k] = row(value_q, digit(window_q[2*k +: 3]), k);
      rows[16][2*k] = digit(window_i[2*k +: 3]) == 3'b101 || digit(window_i[2*k +: 3]) == 3'b110;
      rows[17][2*k] = digit(window_q[2*k +: 3]) == 3'b101 || digit(window_q[2*k +: 3]) == 3'b110;
    end
    rows[18] = BIAS;
  end

  // FIRST COMPRESSION, 19 ROWS TO 4
  logic [31:0] level1 [13];
  logic [31:0] level2 [9];
  logic [31:0] level3 [6];
  logic [31:0] level4 [4];

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      {level1[2*k+1], level1[2*k]} = compress(rows[3*k], rows[3*k+1], rows[3*k+2]);
    end
    level1[12] = rows[18];
    for (int k = 0; k < 4; k++) begin
      {level2[2*k+1], level2[2*k]} = compress(level1[3*k], level1[3*k+1], level1[3*k+2]);
    end
    level2[8] = level1[12];
    for (int k = 0; k < 3; k++) begin
      {level3[2*k+1], level3[2*k]} = compress(level2[3*k], level2[3*k+1], level2[3*k+2]);
    end
    for (int k = 0; k < 2; k++) begin
      {level4[2*k+1], level4[2*k]} = compress(level3[3*k], level3[3*k+1], level3[3*k+2]);
    end
  end

  logic [31:0] partial [4];
  logic        partial_valid;
  logic [3:0]  partial_channel;
  logic [6:0]  partial_index;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++)
      partial[k] <= level4[k];
    partial_channel <= value_channel;
    partial_index <= value_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= value_valid;
    end
  end

  // POWER
  logic [31:0] level5 [3];
  logic [31:0] level6 [2];
  logic [31:0] power;
  logic        power_valid;
  logic [3:0]  power_channel;
  logic [6:0]  power_index;

  always_comb begin
    {level5[1], level5[0]} = compress(partial[0], partial[1], partial[2]);
    level5[2] = partial[3];
    {level6[1], level6[0]} = compress(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk) begin
    power <= level6[0] + level6[1];
    power_channel <= partial_channel;
    power_index <= partial_index;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      power_valid <= 1'b0;
    end else begin
      power_valid <= partial_valid;
    end
  end

  // INTEGRATION
  // The sum of a bin is read when its spectrum value arrives and is written back three
  // cycles later; the same bin comes back only after 128 values, so no hazard arises.
  logic [63:0] stored_word;
  logic [35:0] stored;
  logic [35:0] total;
  logic        integrate_write;
  logic [6:0]  integrate_index;

  cdm_regfile_128x64 u_integrator (
    .clk           (clk),
    .write         (integrate_write),
    .write_address (integrate_index),
    .write_data    ({28'd0, pwr_sum}),
    .read          (value_valid && value_channel != 4'd0),
    .read_address  (value_index),
    .read_data     (stored_word)
  );

  always_ff @(posedge clk) begin
    stored <= (partial_channel == 4'd0) ? 36'd0 : stored_word[35:0];
  end

  assign total = stored + 36'(power);

  // FINAL SUMS
  // pwr_sum also feeds the write-back, so it changes with every channel; it is only
  // announced by pwr_valid in channel 15.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      integrate_write <= 1'b0;
      pwr_valid <= 1'b0;
    end else begin
      integrate_write <= power_valid;
      pwr_valid <= power_valid && power_channel == 4'd15;
    end
  end

  always_ff @(posedge clk) begin
    pwr_sum <= total;
    integrate_index <= power_index;
  end

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      pwr_bin[b] = integrate_index[6-b];
    end
  end

  // ASSERTION START
  // Registers hold random values until the first reset. The check below starts four edges after
  // the first with reset low, so that a look back of up to three cycles sees only reset values.
  // Only the assertion reads this register, so synthesis removes it.
  logic [3:0] checked = 4'd0;

  always_ff @(posedge clk)
    checked <= {checked[2:0], checked[0] | !reset_n};

  one_bin_a_cycle: assert property (@(posedge clk) disable iff (!reset_n || !checked[3])
    integrate_write == $past(value_valid, 3));

endmodule
