`timescale 1ns/1ps

module cdm_tb;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // CUBE STREAM
  logic         cube_valid = 1'b0;
  logic         cube_ready;
  logic [127:0] cube_data = '0;
  logic         cube_last = 1'b0;
  logic [9:0]   cube_gate = '0;

  // AMPLITUDE STREAM
  logic         amp_valid;
  logic         amp_ready = 1'b0;
  logic [127:0] amp_data;
  logic         amp_last;
  logic [6:0]   amp_bin;
  logic [2:0]   amp_rank;
  logic [3:0]   amp_count;
  logic [1:0]   amp_run;
  logic [9:0]   amp_gate;

  // AXI4-LITE
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;

  // SCAN
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;

  cdm_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .cube_valid    (cube_valid),
    .cube_ready    (cube_ready),
    .cube_data     (cube_data),
    .cube_last     (cube_last),
    .cube_gate     (cube_gate),
    .amp_valid     (amp_valid),
    .amp_ready     (amp_ready),
    .amp_data      (amp_data),
    .amp_last      (amp_last),
    .amp_bin       (amp_bin),
    .amp_rank      (amp_rank),
    .amp_count     (amp_count),
    .amp_run       (amp_run),
    .amp_gate      (amp_gate),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "cdm_tb_check.svh"
  `include "cdm_tb_case.svh"
  `include "cdm_tb_stream.svh"
  `include "cdm_tb_axi.svh"
  `include "cdm_tb_flow.svh"
  `include "cdm_tb_runs.svh"
  `include "cdm_tb_config.svh"
  `include "cdm_tb_resets.svh"

  // CLOCK GENERATION
  // Both clocks come from one loop, so every second clk rising edge is an axi_clk rising edge.
  real period_ns = 0.943;
  int  period_ps;
  int  high_ps;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // RUN SELECTION
  int seed = 1;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("ERROR no +test=<run> given");
      $display("BENCH FAIL");
      $finish;
    end
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    $display("run %s seed %0d clk period %0d ps", test_name, seed, period_ps);

    case (test_name)
      "workload":       run_workload();
      "targets_k":      run_targets_k();
      "zero":           run_zero();
      "ties":           run_plain("ties");
      "saturation":     run_plain("saturation");
      "backpressure":   run_backpressure();
      "stalls_framing": run_stalls_framing();
      "config":         run_config();
      "resets":         run_resets();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase

    if (slot_margin != NEVER)
      figure("slot_margin_cycles", slot_margin);
    finish_run();
  end

endmodule
