// Despread lane: code despreading, slow-time FFT, spectrum store and power integration.
module cdm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  input  logic [6:0]  smp_chirp,
  input  logic [3:0]  smp_channel,
  input  logic        smp_gate,
  output logic        pwr_valid,
  output logic [6:0]  pwr_bin,
  output logic [35:0] pwr_sum,
  input  logic        spec_rd,
  input  logic [3:0]  spec_channel,
  input  logic [6:0]  spec_bin,
  output logic [31:0] spec_data,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

  // RESET AND SAMPLE INPUT REGISTERS
  logic        reset_n;
  logic        sample_valid;
  logic [31:0] sample_data;
  logic [6:0]  sample_chirp;
  logic [3:0]  sample_channel;
  logic        sample_gate;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    sample_data <= smp_data;
    sample_chirp <= smp_chirp;
    sample_channel <= smp_channel;
    sample_gate <= smp_gate;
  end

  // CONFIGURATION
  logic [127:0] code;
  logic         run_written;

  cdm_lane_config u_config (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .cfg_wr       (cfg_wr),
    .cfg_rd       (cfg_rd),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata),
    .sample_valid (sample_valid),
    .sample_gate  (sample_gate),
    .run_written  (run_written),
    .code         (code)
  );

  // DESPREADING
  logic        despread_valid;
  logic [31:0] despread_sample;
  logic [6:0]  despread_chirp;
  logic [3:0]  despread_channel;

  cdm_lane_despread u_despread (
    .clk            (clk),
    .reset_n        (reset_n),
    .code           (code),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_chirp   (sample_chirp),
    .sample_channel (sample_channel),
    .out_valid      (despread_valid),
    .out_sample     (despread_sample),
    .out_chirp      (despread_chirp),
    .out_channel    (despread_channel)
  );

  // FFT
  logic        spectrum_valid;
  logic [3:0]  spectrum_channel;
  logic [6:0]  spectrum_index;
  logic [31:0] spectrum_value;

  cdm_lane_fft u_fft (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .in_valid         (despread_valid),
    .in_sample        (despread_sample),
    .in_chirp         (despread_chirp),
    .in_channel       (despread_channel),
    .spectrum_valid   (spectrum_valid),
    .spectrum_channel (spectrum_channel),
    .spectrum_index   (spectrum_index),
    .spectrum_value   (spectrum_value)
  );

  // SPECTRUM STORE
  cdm_lane_spectrum u_spectrum (
    .clk           (clk),
    .reset_n       (reset_n),
    .value_valid   (spectrum_valid),
    .value_channel (spectrum_channel),
    .value_index   (spectrum_index),
    .value         (spectrum_value),
    .run_written   (run_written),
    .spec_rd       (spec_rd),
    .spec_channel  (spec_channel),
    .spec_bin      (spec_bin),
    .spec_data     (spec_data)
  );

  // POWER AND INTEGRATION
  cdm_lane_power u_power (
    .clk           (clk),
    .reset_n       (reset_n),
    .value_valid   (spectrum_valid),
    .value_channel (spectrum_channel),
    .value_index   (spectrum_index),
    .value         (spectrum_value),
    .pwr_valid     (pwr_valid),
    .pwr_bin       (pwr_bin),
    .pwr_sum       (pwr_sum)
  );

  // SCAN
  // Chains are stitched after synthesis; until then the scan outputs are held low.
  assign scan_out = 2'b00;

endmodule
