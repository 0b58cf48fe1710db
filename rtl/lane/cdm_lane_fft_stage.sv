// Radix-2 single-path delay-feedback FFT stage with its rotation inside the feedback loop.
module cdm_lane_fft_stage
  import cdm_twiddle_pkg::*;
#(
  parameter int STAGE = 1,
  localparam int SPAN = 2 ** (7 - STAGE),
  localparam int IN_WIDTH = 15 + STAGE,
  localparam int OUT_WIDTH = 16 + STAGE,
  localparam int INDEX_WIDTH = 8 - STAGE
) (
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          advance,    // one FFT step, forced on in reset
  input  logic                          scan_en,
  input  logic signed [IN_WIDTH-1:0]    in_i,
  input  logic signed [IN_WIDTH-1:0]    in_q,
  input  logic [INDEX_WIDTH-1:0]        in_index,   // time index of the input within its block
  output logic signed [OUT_WIDTH-1:0]   out_i,
  output logic signed [OUT_WIDTH-1:0]   out_q,
  output logic [INDEX_WIDTH-2:0]        out_index
);

  // The difference of a butterfly is rotated inside the feedback loop. Rotation and delay
  // together last exactly SPAN steps, so the rotation adds no latency to the stage.
  localparam int ROTATOR_STEPS = (STAGE < 5) ? 5 : 4;  // difference register and rotator
  localparam int DELAY = SPAN - ROTATOR_STEPS;

  function automatic logic [23:0] radix4_digits(input logic signed [15:0] value);
    logic [16:0] window;
    logic [23:0] digits;
    window = {value, 1'b0};
    for (int k = 0; k < 8; k++) begin
      case (window[2*k +: 3])
        3'b001, 3'b010: digits[3*k +: 3] = 3'b001;
        3'b011:         digits[3*k +: 3] = 3'b010;
        3'b100:         digits[3*k +: 3] = 3'b110;
        3'b101, 3'b110: digits[3*k +: 3] = 3'b101;
        default:        digits[3*k +: 3] = 3'b000;
      endcase
    end
    return digits;
  endfunction

  localparam logic [23:0] UNITY_DIGITS = radix4_digits(16'sd16384);
  localparam logic [23:0] ZERO_DIGITS = radix4_digits(16'sd0);

  logic gated_clk;

  cdm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // INPUT REGISTER
  logic signed [IN_WIDTH-1:0] x_i;
  logic signed [IN_WIDTH-1:0] x_q;
  logic [INDEX_WIDTH-1:0]     index;

  always_ff @(posedge gated_clk) begin
    x_i <= in_i;
    x_q <= in_q;
  end

  always_ff @(posedge gated_clk) begin
    if (!reset_n) begin
      index <= '0;
    end else begin
      index <= in_index;
    end
  end

  assign out_index = index[INDEX_WIDTH-2:0];

  // BUTTERFLY
  logic                        second_half;
  logic signed [OUT_WIDTH-1:0] feedback_i;
  logic signed [OUT_WIDTH-1:0] feedback_q;

  assign second_half = index[INDEX_WIDTH-1];

  always_comb begin
    if (second_half) begin
      out_i = feedback_i + OUT_WIDTH'(x_i);
      out_q = feedback_q + OUT_WIDTH'(x_q);
    end else begin
      out_i = feedback_i;
      out_q = feedback_q;
    end
  end

  // ROTATION
  logic signed [OUT_WIDTH-1:0] rotated_i;
  logic signed [OUT_WIDTH-1:0] rotated_q;

  generate
    if (STAGE < 5) begin : g_general
      logic [6:0]                  twiddle;
      logic signed [OUT_WIDTH-1:0] difference_i;
      logic signed [OUT_WIDTH-1:0] difference_q;
      logic [23:0]                 cosine_digits;
      logic [23:0]                 sine_digits;

      assign twiddle = 7'(index[INDEX_WIDTH-2:0]) << (STAGE - 1);

      always_ff @(posedge gated_clk) begin
        if (second_half) begin
          difference_i <= feedback_i - OUT_WIDTH'(x_i);
          difference_q <= feedback_q - OUT_WIDTH'(x_q);
          cosine_digits <= radix4_digits(twiddle_cos(twiddle));
          sine_digits <= radix4_digits(twiddle_sin(twiddle));
        end else begin
          difference_i <= OUT_WIDTH'(x_i);
          difference_q <= OUT_WIDTH'(x_q);
          cosine_digits <= UNITY_DIGITS;
          sine_digits <= ZERO_DIGITS;
        end
      end

      cdm_lane_rotator #(
        .WIDTH (OUT_WIDTH)
      ) u_rotator (
        .clk           (gated_clk),
        .value_i       (difference_i),
        .value_q       (difference_q),
        .cosine_digits (cosine_digits),
        .sine_digits   (sine_digits),
        .rotated_i     (rotated_i),
        .rotated_q     (rotated_q)
      );
    end else begin : g_diagonal
      // Stage 5 uses W[0], W[16], W[32] and W[48] only.
      cdm_lane_diagonal_rotator #(
        .WIDTH (OUT_WIDTH)
      ) u_rotator (
        .clk         (gated_clk),
        .feedback_i  (feedback_i),
        .feedback_q  (feedback_q),
        .sample_i    (OUT_WIDTH'(x_i)),
        .sample_q    (OUT_WIDTH'(x_q)),
        .second_half (second_half),
        .position    (index[1:0]),
        .rotated_i   (rotated_i),
        .rotated_q   (rotated_q)
      );
    end
  endgenerate

  // FEEDBACK DELAY
  generate
    if (STAGE == 1) begin : g_regfile_64
      logic [63:0] read_data;

      // Read data comes one step after its address and is registered once more, so the
      // word written now is read DELAY - 2 steps later.
      cdm_regfile_64x64 u_delay (
        .clk           (gated_clk),
        .write         (1'b1),
        .write_address (index[5:0]),
        .write_data    ({30'd0, rotated_q, rotated_i}),
        .read          (1'b1),
        .read_address  (index[5:0] + 6'(SPAN - DELAY + 2)),
        .read_data     (read_data)
      );

      always_ff @(posedge gated_clk) begin
        feedback_i <= read_data[OUT_WIDTH-1:0];
        feedback_q <= read_data[2*OUT_WIDTH-1:OUT_WIDTH];
      end
    end else if (STAGE == 2) begin : g_regfile_32
      logic [45:0] read_data;

      cdm_regfile_32x46 u_delay (
        .clk           (gated_clk),
        .write         (1'b1),
        .write_address (index[4:0]),
        .write_data    ({10'd0, rotated_q, rotated_i}),
        .read          (1'b1),
        .read_address  (index[4:0] + 5'(SPAN - DELAY + 2)),
        .read_data     (read_data)
      );

      always_ff @(posedge gated_clk) begin
        feedback_i <= read_data[OUT_WIDTH-1:0];
        feedback_q <= read_data[2*OUT_WIDTH-1:OUT_WIDTH];
      end
    end else if (DELAY > 0) begin : g_flops
      logic signed [OUT_WIDTH-1:0] delay_i [DELAY];
      logic signed [OUT_WIDTH-1:0] delay_q [DELAY];

      always_ff @(posedge gated_clk) begin
        delay_i[0] <= rotated_i;
        delay_q[0] <= rotated_q;
        for (int k = 1; k < DELAY; k++) begin
          delay_i[k] <= delay_i[k-1];
          delay_q[k] <= delay_q[k-1];
        end
      end

      assign feedback_i = delay_i[DELAY-1];
      assign feedback_q = delay_q[DELAY-1];
    end else begin : g_direct
      assign feedback_i = rotated_i;
      assign feedback_q = rotated_q;
    end
  endgenerate

endmodule
