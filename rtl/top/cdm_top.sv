// Top level of the CDM demultiplexer: four despread lanes, the cancellation and the top's own logic.
module cdm_top (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,

  // CUBE STREAM
  input  logic         cube_valid,
  output logic         cube_ready,
  input  logic [127:0] cube_data,
  input  logic         cube_last,
  input  logic [9:0]   cube_gate,

  // AMPLITUDE STREAM
  output logic         amp_valid,
  input  logic         amp_ready,
  output logic [127:0] amp_data,
  output logic         amp_last,
  output logic [6:0]   amp_bin,
  output logic [2:0]   amp_rank,
  output logic [3:0]   amp_count,
  output logic [1:0]   amp_run,
  output logic [9:0]   amp_gate,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [12:0]  scan_in,
  output logic [12:0]  scan_out
);

  // RESETS
  logic             core_alive;
  logic             core_reset_n;
  logic [4:0]       partition_rst_n;
  logic             core_done;
  logic             axi_alive;
  logic             axi_done;

  // REGISTER ACCESS
  logic             request_toggle;
  logic             request_write;
  logic [9:0]       request_address;
  logic [31:0]      request_data;
  logic             request_strobe_full;
  logic             response_toggle;
  logic             response_error;
  logic [31:0]      response_data;
  logic             enable;
  logic             busy;
  logic [1:0]       passes;
  logic [3:0][31:0] thresholds;

  // CONFIGURATION
  logic [3:0]       lane_cfg_wr;
  logic [3:0]       lane_cfg_rd;
  logic [4:0]       lane_cfg_addr;
  logic [3:0][31:0] lane_cfg_rdata;
  logic             cancel_cfg_wr;
  logic             cancel_cfg_rd;
  logic [4:0]       cancel_cfg_addr;
  logic [31:0]      cancel_cfg_rdata;
  logic [31:0]      cfg_wdata;

  // LOADER AND RESIDUAL
  logic             beat_valid;
  logic [127:0]     beat_data;
  logic             beat_last;
  logic [9:0]       beat_gate;
  logic             load_write;
  logic             load_slot;
  logic [8:0]       load_address;
  logic [1:0]       slot_release;
  logic [1:0]       slot_full;
  logic [1:0][9:0]  slot_gate;
  logic             frame_error_set;
  logic             loading;
  logic             process_slot;
  logic             res_rd;
  logic             res_wr;
  logic [8:0]       res_addr;
  logic [127:0]     res_wdata;
  logic [127:0]     res_rdata;

  // SEQUENCE
  logic [1:0]       run;
  logic [9:0]       gate;
  logic             gather_start;
  logic             sequencer_busy;
  logic             tgt_start;
  logic [3:0]       tgt_count;
  logic             store_free;

  // DETECTION AND GATHER
  logic             pwr_valid;
  logic [6:0]       pwr_bin;
  logic [3:0][35:0] pwr_sum;
  logic             detect_done;
  logic [3:0]       detect_count;
  logic [7:0][6:0]  list_bins;
  logic             spec_rd;
  logic [3:0]       spec_channel;
  logic [6:0]       spec_bin;
  logic [3:0][31:0] spec_data;
  logic             amp_wr_valid;
  logic [6:0]       amp_wr_addr;
  logic [127:0]     amp_wr_data;
  logic             channel0_issued;
  logic             gather_done;
  logic [7:0][6:0]  desc_bins;

  // OUTPUT
  logic             amp_rd_req;
  logic [6:0]       amp_rd_addr;
  logic             amp_rd_valid;
  logic [127:0]     amp_rd_data;

  // SAMPLE BROADCAST
  logic             smp_valid;
  logic [31:0]      smp_data;
  logic [6:0]       smp_chirp;
  logic [3:0]       smp_channel;
  logic             smp_gate;

  // RESETS
  cdm_top_reset u_reset (
    .clk             (clk),
    .axi_clk         (axi_clk),
    .rst_n           (rst_n),
    .axi_rst_n       (axi_rst_n),
    .core_alive      (core_alive),
    .core_reset_n    (core_reset_n),
    .partition_rst_n (partition_rst_n),
    .core_done       (core_done),
    .axi_alive       (axi_alive),
    .axi_done        (axi_done)
  );

  // AXI FRONT END AND REGISTER FILE
  cdm_top_axi u_axi (
    .axi_clk             (axi_clk),
    .axi_alive           (axi_alive),
    .axi_done            (axi_done),
    .scan_mode           (scan_mode),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .core_alive          (core_alive),
    .core_done           (core_done),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_data       (response_data)
  );

  assign busy = loading | (|slot_full) | sequencer_busy | !store_free;

  cdm_top_registers u_registers (
    .clk                 (clk),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .axi_alive           (axi_alive),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .request_strobe_full (request_strobe_full),
    .response_toggle     (response_toggle),
    .response_error      (response_error),
    .response_data       (response_data),
    .busy                (busy),
    .frame_error_set     (frame_error_set),
    .enable              (enable),
    .passes              (passes),
    .thresholds          (thresholds),
    .lane_cfg_wr         (lane_cfg_wr),
    .lane_cfg_rd         (lane_cfg_rd),
    .lane_cfg_addr       (lane_cfg_addr),
    .lane_cfg_rdata      (lane_cfg_rdata),
    .cancel_cfg_wr       (cancel_cfg_wr),
    .cancel_cfg_rd       (cancel_cfg_rd),
    .cancel_cfg_addr     (cancel_cfg_addr),
    .cancel_cfg_rdata    (cancel_cfg_rdata),
    .cfg_wdata           (cfg_wdata)
  );

  // CUBE INPUT, LOADER AND RESIDUAL BUFFER
  cdm_top_cube_input u_cube_input (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .cube_valid (cube_valid),
    .cube_ready (cube_ready),
    .cube_data  (cube_data),
    .cube_last  (cube_last),
    .cube_gate  (cube_gate),
    .beat_valid (beat_valid),
    .beat_data  (beat_data),
    .beat_last  (beat_last),
    .beat_gate  (beat_gate)
  );

  cdm_top_loader u_loader (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .core_alive      (core_alive),
    .core_done       (core_done),
    .scan_mode       (scan_mode),
    .enable          (enable),
    .cube_ready      (cube_ready),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_gate       (beat_gate),
    .load_write      (load_write),
    .load_slot       (load_slot),
    .load_address    (load_address),
    .slot_release    (slot_release),
    .slot_full       (slot_full),
    .slot_gate       (slot_gate),
    .frame_error_set (frame_error_set),
    .loading         (loading)
  );

  cdm_top_residual u_residual (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .load_write   (load_write),
    .load_slot    (load_slot),
    .load_address (load_address),
    .cube_data    (beat_data),
    .process_slot (process_slot),
    .res_rd       (res_rd),
    .res_wr       (res_wr),
    .res_addr     (res_addr),
    .res_wdata    (res_wdata),
    .res_rdata    (res_rdata)
  );

  // SEQUENCER
  cdm_top_sequencer u_sequencer (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .slot_full       (slot_full),
    .slot_gate       (slot_gate),
    .slot_release    (slot_release),
    .process_slot    (process_slot),
    .passes          (passes),
    .detect_done     (detect_done),
    .detect_count    (detect_count),
    .store_free      (store_free),
    .channel0_issued (channel0_issued),
    .run             (run),
    .gate            (gate),
    .gather_start    (gather_start),
    .busy            (sequencer_busy),
    .tgt_start       (tgt_start),
    .tgt_count       (tgt_count)
  );

  // DETECTION
  cdm_top_detect u_detect (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .scan_en    (scan_en),
    .pwr_valid  (pwr_valid),
    .pwr_bin    (pwr_bin),
    .pwr_sum    (pwr_sum),
    .run        (run),
    .thresholds (thresholds),
    .done       (detect_done),
    .count      (detect_count),
    .list_bins  (list_bins)
  );

  // GATHER
  cdm_top_gather u_gather (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .scan_en         (scan_en),
    .start           (gather_start),
    .count           (detect_count),
    .list_bins       (list_bins),
    .run             (run),
    .gate            (gate),
    .spec_rd         (spec_rd),
    .spec_channel    (spec_channel),
    .spec_bin        (spec_bin),
    .spec_data       (spec_data),
    .amp_wr_valid    (amp_wr_valid),
    .amp_wr_addr     (amp_wr_addr),
    .amp_wr_data     (amp_wr_data),
    .channel0_issued (channel0_issued),
    .done            (gather_done),
    .desc_count      (amp_count),
    .desc_bins       (desc_bins),
    .desc_run        (amp_run),
    .desc_gate       (amp_gate)
  );

  // OUTPUT
  cdm_top_output u_output (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .gather_start (gather_start),
    .gather_done  (gather_done),
    .desc_count   (amp_count),
    .desc_bins    (desc_bins),
    .store_free   (store_free),
    .amp_rd_req   (amp_rd_req),
    .amp_rd_addr  (amp_rd_addr),
    .amp_rd_valid (amp_rd_valid),
    .amp_rd_data  (amp_rd_data),
    .amp_valid    (amp_valid),
    .amp_ready    (amp_ready),
    .amp_data     (amp_data),
    .amp_last     (amp_last),
    .amp_bin      (amp_bin),
    .amp_rank     (amp_rank)
  );

  // LANES
  // The lanes run in lockstep, so lane 0 alone supplies the power stream's
  // valid and bin.
  cdm_lane u_lane0 (
    .clk          (clk),
    .rst_n        (partition_rst_n[0]),
    .cfg_wr       (lane_cfg_wr[0]),
    .cfg_rd       (lane_cfg_rd[0]),
    .cfg_addr     (lane_cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (lane_cfg_rdata[0]),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chirp    (smp_chirp),
    .smp_channel  (smp_channel),
    .smp_gate     (smp_gate),
    .pwr_valid    (pwr_valid),
    .pwr_bin      (pwr_bin),
    .pwr_sum      (pwr_sum[0]),
    .spec_rd      (spec_rd),
    .spec_channel (spec_channel),
    .spec_bin     (spec_bin),
    .spec_data    (spec_data[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:3]),
    .scan_out     (scan_out[4:3])
  );

  cdm_lane u_lane1 (
    .clk          (clk),
    .rst_n        (partition_rst_n[1]),
    .cfg_wr       (lane_cfg_wr[1]),
    .cfg_rd       (lane_cfg_rd[1]),
    .cfg_addr     (lane_cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (lane_cfg_rdata[1]),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chirp    (smp_chirp),
    .smp_channel  (smp_channel),
    .smp_gate     (smp_gate),
    .pwr_valid    (),
    .pwr_bin      (),
    .pwr_sum      (pwr_sum[1]),
    .spec_rd      (spec_rd),
    .spec_channel (spec_channel),
    .spec_bin     (spec_bin),
    .spec_data    (spec_data[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6:5]),
    .scan_out     (scan_out[6:5])
  );

  cdm_lane u_lane2 (
    .clk          (clk),
    .rst_n        (partition_rst_n[2]),
    .cfg_wr       (lane_cfg_wr[2]),
    .cfg_rd       (lane_cfg_rd[2]),
    .cfg_addr     (lane_cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (lane_cfg_rdata[2]),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chirp    (smp_chirp),
    .smp_channel  (smp_channel),
    .smp_gate     (smp_gate),
    .pwr_valid    (),
    .pwr_bin      (),
    .pwr_sum      (pwr_sum[2]),
    .spec_rd      (spec_rd),
    .spec_channel (spec_channel),
    .spec_bin     (spec_bin),
    .spec_data    (spec_data[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[8:7]),
    .scan_out     (scan_out[8:7])
  );

  cdm_lane u_lane3 (
    .clk          (clk),
    .rst_n        (partition_rst_n[3]),
    .cfg_wr       (lane_cfg_wr[3]),
    .cfg_rd       (lane_cfg_rd[3]),
    .cfg_addr     (lane_cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (lane_cfg_rdata[3]),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chirp    (smp_chirp),
    .smp_channel  (smp_channel),
    .smp_gate     (smp_gate),
    .pwr_valid    (),
    .pwr_bin      (),
    .pwr_sum      (pwr_sum[3]),
    .spec_rd      (spec_rd),
    .spec_channel (spec_channel),
    .spec_bin     (spec_bin),
    .spec_data    (spec_data[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[10:9]),
    .scan_out     (scan_out[10:9])
  );

  // CANCELLATION
  cdm_cancel u_cancel (
    .clk          (clk),
    .rst_n        (partition_rst_n[4]),
    .cfg_wr       (cancel_cfg_wr),
    .cfg_rd       (cancel_cfg_rd),
    .cfg_addr     (cancel_cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cancel_cfg_rdata),
    .tgt_start    (tgt_start),
    .tgt_count    (tgt_count),
    .tgt_bins     (desc_bins),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .smp_chirp    (smp_chirp),
    .smp_channel  (smp_channel),
    .smp_gate     (smp_gate),
    .res_rd       (res_rd),
    .res_wr       (res_wr),
    .res_addr     (res_addr),
    .res_wdata    (res_wdata),
    .res_rdata    (res_rdata),
    .amp_wr_valid (amp_wr_valid),
    .amp_wr_addr  (amp_wr_addr),
    .amp_wr_data  (amp_wr_data),
    .amp_rd_req   (amp_rd_req),
    .amp_rd_addr  (amp_rd_addr),
    .amp_rd_valid (amp_rd_valid),
    .amp_rd_data  (amp_rd_data),
    .scan_en      (scan_en),
    .scan_in      (scan_in[12:11]),
    .scan_out     (scan_out[12:11])
  );

  // TOP SCAN CHAINS
  // The top's own chains are stitched after placement, so their outputs are tied low here.
  assign scan_out[2:0] = 3'b000;

endmodule
