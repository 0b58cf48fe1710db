// 128-point FFT over slow time with its step control, flush and output scaling.
module cdm_lane_fft (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [31:0] in_sample,        // zero when in_valid is low
  input  logic [6:0]  in_chirp,
  input  logic [3:0]  in_channel,
  output logic        spectrum_valid,
  output logic [3:0]  spectrum_channel,
  output logic [6:0]  spectrum_index,   // FFT output order
  output logic [31:0] spectrum_value
);

  // An element reaches the FFT output register this many steps after it enters stage 1:
  // the spans 64 down to 1 and one register in each of the seven stages.
  localparam int LATENCY = 127 + 7;
  localparam logic [11:0] IDLE_COUNT = 12'd2048;

  // STEP CONTROL
  // After channel 15, chirp 127 the FFT is flushed with zero input at one step a cycle until
  // the last output of channel 15 has reached the output register.
  logic       run_first;
  logic       run_last;
  logic [7:0] flush_count;
  logic       flushing;
  logic       step;
  logic       advance;

  assign run_first = in_valid && in_chirp == 7'd0 && in_channel == 4'd0;
  assign run_last = in_valid && in_chirp == 7'd127 && in_channel == 4'd15;
  assign flushing = flush_count != 8'd0;
  assign step = in_valid | flushing;
  assign advance = step | ~reset_n;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      flush_count <= 8'd0;
    end else if (run_last) begin
      flush_count <= 8'(LATENCY);
    end else if (flushing) begin
      flush_count <= flush_count - 8'd1;
    end
  end

  // ASSERTION START
  // Registers hold random values until the first reset. The check below starts four edges after
  // the first with reset low, so that a look back of up to three cycles sees only reset values.
  // Only the assertion reads this register, so synthesis removes it.
  logic [3:0] checked = 4'd0;

  always_ff @(posedge clk)
    checked <= {checked[2:0], checked[0] | !reset_n};

  // Runs follow each other only after the spectrum has been read, long after the flush.
  no_sample_in_flush: assert property (@(posedge clk) disable iff (!reset_n || !checked[3])
    !(in_valid && flushing));

  // INPUT INDEX
  // Flush steps carry on counting from the last chirp. The index travels with the data, and
  // every stage takes its butterfly half, twiddle and delay address from it, so the stages
  // stay aligned whatever the pass rate.
  logic [6:0] feed_index;
  logic [6:0] stage_index;

  assign stage_index = in_valid ? in_chirp : feed_index;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_index <= 7'd0;
    end else if (step) begin
      feed_index <= stage_index + 7'd1;
    end
  end

  // STAGES
  logic signed [16:0] out1_i;
  logic signed [16:0] out1_q;
  logic [5:0]         index1;
  logic signed [17:0] out2_i;
  logic signed [17:0] out2_q;
  logic [4:0]         index2;
  logic signed [18:0] out3_i;
  logic signed [18:0] out3_q;
  logic [3:0]         index3;
  logic signed [19:0] out4_i;
  logic signed [19:0] out4_q;
  logic [2:0]         index4;
  logic signed [20:0] out5_i;
  logic signed [20:0] out5_q;
  logic [1:0]         index5;
  logic signed [22:0] result_i;
  logic signed [22:0] result_q;

  cdm_lane_fft_stage #(
    .STAGE (1)
  ) u_stage1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_i      (in_sample[15:0]),
    .in_q      (in_sample[31:16]),
    .in_index  (stage_index),
    .out_i     (out1_i),
    .out_q     (out1_q),
    .out_index (index1)
  );

  cdm_lane_fft_stage #(
    .STAGE (2)
  ) u_stage2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_i      (out1_i),
    .in_q      (out1_q),
    .in_index  (index1),
    .out_i     (out2_i),
    .out_q     (out2_q),
    .out_index (index2)
  );

  cdm_lane_fft_stage #(
    .STAGE (3)
  ) u_stage3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_i      (out2_i),
    .in_q      (out2_q),
    .in_index  (index2),
    .out_i     (out3_i),
    .out_q     (out3_q),
    .out_index (index3)
  );

  cdm_lane_fft_stage #(
    .STAGE (4)
  ) u_stage4 (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_i      (out3_i),
    .in_q      (out3_q),
    .in_index  (index3),
    .out_i     (out4_i),
    .out_q     (out4_q),
    .out_index (index4)
  );

  cdm_lane_fft_stage #(
    .STAGE (5)
  ) u_stage5 (
    .clk       (clk),
    .reset_n   (reset_n),
    .advance   (advance),
    .scan_en   (scan_en),
    .in_i      (out4_i),
    .in_q      (out4_q),
    .in_index  (index4),
    .out_i     (out5_i),
    .out_q     (out5_q),
    .out_index (index5)
  );

  cdm_lane_fft_tail u_tail (
    .clk      (clk),
    .reset_n  (reset_n),
    .advance  (advance),
    .scan_en  (scan_en),
    .in_i     (out5_i),
    .in_q     (out5_q),
    .in_index (index5),
    .out_i    (result_i),
    .out_q    (result_q)
  );

  // OUTPUT NUMBERING
  // output_count numbers the value in the output register as 128 * channel + index. It starts
  // LATENCY steps below zero at a run's first sample and rests at 2048 outside a run.
  logic [11:0] output_count;
  logic        stepped;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_count <= IDLE_COUNT;
    end else if (step) begin
      if (run_first) begin
        output_count <= 12'(-LATENCY);
      end else if (output_count != IDLE_COUNT) begin
        output_count <= output_count + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stepped <= 1'b0;
    end else begin
      stepped <= step;
    end
  end

  // SCALING
  function automatic logic signed [15:0] scale(input logic signed [22:0] value);
    logic signed [16:0] shifted;
    logic signed [15:0] result;
    shifted = 17'((24'(value) + 24'sd64) >>> 7);
    if (shifted[16] == shifted[15]) begin
      result = shifted[15:0];
    end else begin
      result = {shifted[16], {15{~shifted[16]}}};
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      spectrum_valid <= 1'b0;
    end else begin
      spectrum_valid <= stepped & ~output_count[11];
    end
  end

  always_ff @(posedge clk) begin
    spectrum_channel <= output_count[10:7];
    spectrum_index <= output_count[6:0];
    spectrum_value <= {scale(result_q), scale(result_i)};
  end

endmodule
