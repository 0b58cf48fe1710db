`timescale 1ps/1ps

module cdm_xcheck_tb;

  localparam int RESET_CYCLES = 16;      // rst_n minimum, equal to the 8 axi_clk cycles of axi_rst_n
  localparam int CORE_QUIET = 4;         // clk cycles from the first low sample
  localparam int AXI_QUIET = 2;          // axi_clk cycles from the first low sample
  localparam int TRANSFER_CYCLE = 40;    // clk cycles after the first high sample
  localparam int RUN_CYCLES = 500;
  localparam int HANDSHAKE_LIMIT = 64;   // axi_clk cycles
  localparam int PROBES = 64;

  // PORTS
  logic         clk;
  logic         axi_clk;
  logic         rst_n;
  logic         axi_rst_n;
  logic         cube_valid;
  logic         cube_ready;
  logic [127:0] cube_data;
  logic         cube_last;
  logic [9:0]   cube_gate;
  logic         amp_valid;
  logic         amp_ready;
  logic [127:0] amp_data;
  logic         amp_last;
  logic [6:0]   amp_bin;
  logic [2:0]   amp_rank;
  logic [3:0]   amp_count;
  logic [1:0]   amp_run;
  logic [9:0]   amp_gate;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         scan_en;
  logic         scan_mode;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;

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

  // CLOCKS
  // Both clocks change in the same time step, before any nonblocking update, so
  // the axi_clk registers see the clk registers' old values as in the real block.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #472;
      clk = 1'b1;
      axi_clk = !axi_clk;
      #471;
      clk = 1'b0;
    end
  end

  int edges = 0;  // clk rising edges so far, the first one samples the resets low

  always @(posedge clk) begin
    edges = edges + 1;
  end

  // PROBES
  string       probe_name [PROBES];
  int          probe_samples [PROBES];
  int          probe_unknown [PROBES];
  int          probe_first [PROBES];
  logic [31:0] probe_first_value [PROBES];
  int          probe_loud [PROBES];
  int          probe_first_loud [PROBES];
  int          probe_last_unknown [PROBES];
  int          probe_count = 0;
  int          slot;

  // A sample counts only in its window and while its qualifier is 1. A quiet
  // sample must also be 0.
  task automatic probe(input string name, input logic [31:0] value, input bit window,
                       input logic qualify, input bit quiet);
    if (slot == probe_count) begin
      probe_name[slot] = name;
      probe_samples[slot] = 0;
      probe_unknown[slot] = 0;
      probe_first[slot] = -1;
      probe_loud[slot] = 0;
      probe_first_loud[slot] = -1;
      probe_last_unknown[slot] = -1;
      probe_count = probe_count + 1;
    end

    if (qualify === 1'b1 && ^value === 1'bx) begin
      probe_last_unknown[slot] = edges;
    end

    if (window && qualify === 1'b1) begin
      probe_samples[slot] = probe_samples[slot] + 1;
      if (^value === 1'bx) begin
        if (probe_unknown[slot] == 0) begin
          probe_first[slot] = edges;
          probe_first_value[slot] = value;
        end
        probe_unknown[slot] = probe_unknown[slot] + 1;
      end else if (quiet && value !== '0) begin
        if (probe_loud[slot] == 0) begin
          probe_first_loud[slot] = edges;
        end
        probe_loud[slot] = probe_loud[slot] + 1;
      end
    end

    slot = slot + 1;
  endtask

  task automatic lane_probes(input string lane, input bit window, input logic cfg_wr,
                             input logic cfg_rd, input logic smp_valid, input logic spec_rd,
                             input logic pwr_valid);
    probe({lane, ".cfg_wr"}, cfg_wr, window, 1'b1, 1'b0);
    probe({lane, ".cfg_rd"}, cfg_rd, window, 1'b1, 1'b0);
    probe({lane, ".smp_valid"}, smp_valid, window, 1'b1, 1'b0);
    probe({lane, ".spec_rd"}, spec_rd, window, 1'b1, 1'b0);
    probe({lane, ".pwr_valid"}, pwr_valid, window, 1'b1, 1'b0);
  endtask

  int  last_edge;
  bit  core_window;
  bit  axi_window;
  bit  partition_window;
  bit  in_reset;

  // Samples are taken at the falling edge of clk, half a cycle away from every
  // register update of both clocks.
  always @(negedge clk) begin
    slot = 0;
    core_window = edges >= 1 + CORE_QUIET && edges <= last_edge;
    axi_window = edges >= 2 * (1 + AXI_QUIET) - 1 && edges <= last_edge;
    partition_window = edges >= RESET_CYCLES + 1 && edges <= last_edge;
    in_reset = edges <= RESET_CYCLES;

    probe("cube_ready", cube_ready, core_window, 1'b1, in_reset);
    probe("amp_valid", amp_valid, core_window, 1'b1, in_reset);
    probe("amp_last", amp_last, core_window, 1'b1, 1'b0);
    probe("s_axi_awready", s_axi_awready, axi_window, 1'b1, in_reset);
    probe("s_axi_wready", s_axi_wready, axi_window, 1'b1, in_reset);
    probe("s_axi_bvalid", s_axi_bvalid, axi_window, 1'b1, in_reset);
    probe("s_axi_arready", s_axi_arready, axi_window, 1'b1, in_reset);
    probe("s_axi_rvalid", s_axi_rvalid, axi_window, 1'b1, in_reset);
    probe("s_axi_bresp (bvalid)", s_axi_bresp, axi_window, s_axi_bvalid, 1'b0);
    probe("s_axi_rresp (rvalid)", s_axi_rresp, axi_window, s_axi_rvalid, 1'b0);
    probe("s_axi_rdata (rvalid)", s_axi_rdata, axi_window, s_axi_rvalid, 1'b0);

    lane_probes("u_lane0", partition_window, dut.u_lane0.cfg_wr, dut.u_lane0.cfg_rd,
                dut.u_lane0.smp_valid, dut.u_lane0.spec_rd, dut.u_lane0.pwr_valid);
    lane_probes("u_lane1", partition_window, dut.u_lane1.cfg_wr, dut.u_lane1.cfg_rd,
                dut.u_lane1.smp_valid, dut.u_lane1.spec_rd, dut.u_lane1.pwr_valid);
    lane_probes("u_lane2", partition_window, dut.u_lane2.cfg_wr, dut.u_lane2.cfg_rd,
                dut.u_lane2.smp_valid, dut.u_lane2.spec_rd, dut.u_lane2.pwr_valid);
    lane_probes("u_lane3", partition_window, dut.u_lane3.cfg_wr, dut.u_lane3.cfg_rd,
                dut.u_lane3.smp_valid, dut.u_lane3.spec_rd, dut.u_lane3.pwr_valid);

    probe("u_cancel.cfg_wr", dut.u_cancel.cfg_wr, partition_window, 1'b1, 1'b0);
    probe("u_cancel.cfg_rd", dut.u_cancel.cfg_rd, partition_window, 1'b1, 1'b0);
    probe("u_cancel.tgt_start", dut.u_cancel.tgt_start, partition_window, 1'b1, 1'b0);
    probe("u_cancel.amp_wr_valid", dut.u_cancel.amp_wr_valid, partition_window, 1'b1, 1'b0);
    probe("u_cancel.amp_rd_req", dut.u_cancel.amp_rd_req, partition_window, 1'b1, 1'b0);
    probe("u_cancel.smp_valid", dut.u_cancel.smp_valid, partition_window, 1'b1, 1'b0);
    probe("u_cancel.res_rd", dut.u_cancel.res_rd, partition_window, 1'b1, 1'b0);
    probe("u_cancel.res_wr", dut.u_cancel.res_wr, partition_window, 1'b1, 1'b0);
    probe("u_cancel.amp_rd_valid", dut.u_cancel.amp_rd_valid, partition_window, 1'b1, 1'b0);
  end

  // AXI MASTER
  // Inputs change at the falling edge of clk. A handshake is judged at the rising
  // edge of axi_clk on the values held just before it.
  int failures = 0;

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data,
                           output logic [1:0] response, output bit done);
    int waited;

    done = 1'b0;
    response = 2'bxx;
    @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'b1111;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      return;
    end

    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (s_axi_bvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    response = s_axi_bresp;
    done = waited < HANDSHAKE_LIMIT;
    @(negedge clk);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [1:0] response,
                          output logic [31:0] data, output bit done);
    int waited;

    done = 1'b0;
    response = 2'bxx;
    data = 'x;
    @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = address;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (s_axi_arready !== 1'b1 && waited < HANDSHAKE_LIMIT);
    @(negedge clk);
    s_axi_arvalid = 1'b0;
    if (waited >= HANDSHAKE_LIMIT) begin
      return;
    end

    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited = waited + 1;
    end while (s_axi_rvalid !== 1'b1 && waited < HANDSHAKE_LIMIT);
    response = s_axi_rresp;
    data = s_axi_rdata;
    done = waited < HANDSHAKE_LIMIT;
    @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  logic [1:0]  write_response;
  logic [1:0]  read_response;
  logic [31:0] read_data;
  bit          write_done;
  bit          read_done;
  string       verdict;

  initial begin
    last_edge = RESET_CYCLES + 1 + RUN_CYCLES;

    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    cube_valid = 1'b0;
    cube_data = '0;
    cube_last = 1'b0;
    cube_gate = '0;
    amp_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    // Both resets are sampled low on edges 1 to 16, which is 8 axi_clk edges.
    wait (edges == RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;

    wait (edges == RESET_CYCLES + 1 + TRANSFER_CYCLE);
    axi_write(12'h000, 32'h0000_0001, write_response, write_done);
    axi_read(12'h000, read_response, read_data, read_done);

    wait (edges >= last_edge);
    @(posedge clk);
    @(negedge clk);

    // REPORT
    $display("xcheck: resets low for %0d clk cycles, checked up to clk edge %0d", RESET_CYCLES,
             last_edge);
    for (int i = 0; i < probe_count; i++) begin
      if (probe_samples[i] == 0) begin
        verdict = "FAIL";
        $display("%-24s %s  never sampled", probe_name[i], verdict);
      end else if (probe_unknown[i] != 0) begin
        verdict = "FAIL";
        $display("%-24s %s  unknown in %0d of %0d samples, first after clk edge %0d (value %0h)",
                 probe_name[i], verdict, probe_unknown[i], probe_samples[i], probe_first[i],
                 probe_first_value[i]);
      end else if (probe_loud[i] != 0) begin
        verdict = "FAIL";
        $display("%-24s %s  known, but high during reset after clk edge %0d", probe_name[i],
                 verdict, probe_first_loud[i]);
      end else if (probe_last_unknown[i] < 0) begin
        verdict = "ok";
        $display("%-24s %s  known in %0d samples, never unknown", probe_name[i], verdict,
                 probe_samples[i]);
      end else begin
        verdict = "ok";
        $display("%-24s %s  known in %0d samples, last unknown after clk edge %0d", probe_name[i],
                 verdict, probe_samples[i], probe_last_unknown[i]);
      end
      if (verdict != "ok") begin
        failures = failures + 1;
      end
    end

    if (!write_done) begin
      failures = failures + 1;
      $display("%-24s FAIL  no handshake or no response", "AXI write CONTROL");
    end else if (^write_response === 1'bx || write_response != 2'b00) begin
      failures = failures + 1;
      $display("%-24s FAIL  bresp %b", "AXI write CONTROL", write_response);
    end else begin
      $display("%-24s ok  bresp %b", "AXI write CONTROL", write_response);
    end

    if (!read_done) begin
      failures = failures + 1;
      $display("%-24s FAIL  no handshake or no response", "AXI read CONTROL");
    end else if (^{read_response, read_data} === 1'bx || read_response != 2'b00
                 || read_data != 32'h0000_0001) begin
      failures = failures + 1;
      $display("%-24s FAIL  rresp %b rdata %h", "AXI read CONTROL", read_response, read_data);
    end else begin
      $display("%-24s ok  rresp %b rdata %h", "AXI read CONTROL", read_response, read_data);
    end

    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL");
    end
    $display("XCHECK PASS");
    $finish(0);
  end

  // WATCHDOG
  initial begin
    #(943 * (RESET_CYCLES + RUN_CYCLES + 4 * HANDSHAKE_LIMIT * 2 + 100));
    $fatal(1, "XCHECK FAIL: watchdog");
  end

endmodule
