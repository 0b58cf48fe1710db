// Configuration window of the lane: code words and the loop and gate interval monitors.
module cdm_lane_config (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         sample_valid,    // at the smp_ input register
  input  logic         sample_gate,
  input  logic         run_written,     // last spectrum word of a run written this cycle
  output logic [127:0] code
);

  localparam logic [4:0] LOOP_WORD = 5'd4;
  localparam logic [4:0] GATE_WORD = 5'd5;
  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;

  // PORT REGISTERS
  logic        write;
  logic        read;
  logic [4:0]  address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write <= 1'b0;
      read <= 1'b0;
    end else begin
      write <= cfg_wr;
      read <= cfg_rd;
    end
  end

  always_ff @(posedge clk) begin
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  // CODE WORDS
  // Each word has its own clock gate, opened by a write to it and forced open in reset.
  for (genvar w = 0; w < 4; w++) begin : g_code
    logic        gated_clk;
    logic [31:0] word;

    cdm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((write && address == 5'(w)) || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!reset_n) begin
        word <= 32'd0;
      end else begin
        word <= write_data;
      end
    end

    assign code[32*w +: 32] = word;
  end

  // LOOP MONITOR
  // Counts from the cycle of a run's last spectrum write to the next sample at the input
  // register, and keeps the largest count seen before a cancellation pass.
  logic        loop_armed;
  logic [15:0] loop_count;
  logic [15:0] loop_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_armed <= 1'b0;
      loop_count <= 16'd0;
    end else if (run_written) begin
      loop_armed <= 1'b1;
      loop_count <= 16'd1;
    end else if (sample_valid) begin
      loop_armed <= 1'b0;
    end else if (loop_armed && loop_count != COUNT_LIMIT) begin
      loop_count <= loop_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      loop_max <= 16'd0;
    end else if (write && address == LOOP_WORD) begin
      loop_max <= 16'd0;
    end else if (loop_armed && sample_valid && !sample_gate && loop_count > loop_max) begin
      loop_max <= loop_count;
    end
  end

  // GATE MONITOR
  logic        gate_armed;
  logic [15:0] gate_count;
  logic [15:0] gate_max;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gate_armed <= 1'b0;
      gate_count <= 16'd0;
    end else if (sample_valid && sample_gate) begin
      gate_armed <= 1'b1;
      gate_count <= 16'd1;
    end else if (gate_armed && gate_count != COUNT_LIMIT) begin
      gate_count <= gate_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gate_max <= 16'd0;
    end else if (write && address == GATE_WORD) begin
      gate_max <= 16'd0;
    end else if (gate_armed && sample_valid && sample_gate && gate_count > gate_max) begin
      gate_max <= gate_count;
    end
  end

  // READ DATA
  // Words 6 to 31 read zero; 16 to 31 are kept for a per-channel gain table.
  always_ff @(posedge clk) begin
    if (read) begin
      case (address)
        5'd0:      cfg_rdata <= code[31:0];
        5'd1:      cfg_rdata <= code[63:32];
        5'd2:      cfg_rdata <= code[95:64];
        5'd3:      cfg_rdata <= code[127:96];
        LOOP_WORD: cfg_rdata <= {16'd0, loop_max};
        GATE_WORD: cfg_rdata <= {16'd0, gate_max};
        default:   cfg_rdata <= 32'd0;
      endcase
    end
  end

endmodule
