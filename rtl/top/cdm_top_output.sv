// Output: reads the amplitude store back in target order and sends the amp_ stream.
module cdm_top_output (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  scan_en,
  input  logic                  scan_mode,

  // GATHER AND DESCRIPTOR
  input  logic                  gather_start,
  input  logic                  gather_done,
  input  logic [3:0]            desc_count,
  input  logic [7:0][6:0]       desc_bins,
  output logic                  store_free,

  // AMPLITUDE STORE READS
  output logic                  amp_rd_req,
  output logic [6:0]            amp_rd_addr,
  input  logic                  amp_rd_valid,
  input  logic [127:0]          amp_rd_data,

  // AMPLITUDE STREAM
  output logic                  amp_valid,
  input  logic                  amp_ready,
  output logic [127:0]          amp_data,
  output logic                  amp_last,
  output logic [6:0]            amp_bin,
  output logic [2:0]            amp_rank
);

  logic                  store_busy;
  logic                  reading;
  logic [6:0]            read_address;
  logic                  read_last;
  logic                  issue;
  logic [2:0]            reserved;     // requests outstanding plus FIFO entries

  logic [3:0][127:0]     fifo;
  logic [1:0]            write_pointer;
  logic [1:0]            read_pointer;
  logic [2:0]            fill;
  logic                  pop;

  logic                  valid_q;
  logic                  final_q;
  logic [2:0]            target;
  logic [3:0]            channel;
  logic                  taken;

  // STORE OWNERSHIP
  assign taken = valid_q & amp_ready;
  assign store_free = !store_busy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      store_busy <= 1'b0;
    end else if (gather_start) begin
      store_busy <= 1'b1;
    end else if (taken && final_q) begin
      store_busy <= 1'b0;
    end
  end

  // READ REQUESTS
  // Each request reserves a FIFO entry, which also keeps at most four outstanding.
  assign read_last = read_address == {3'(desc_count - 4'd1), 4'd15};
  assign issue = reading & !reserved[2];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      reading <= 1'b0;
      amp_rd_req <= 1'b0;
      reserved <= '0;
    end else begin
      reading <= gather_done | (reading & !(issue & read_last));
      amp_rd_req <= issue;
      reserved <= reserved + 3'(issue) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (gather_done) begin
      read_address <= 7'd0;
    end else if (issue) begin
      read_address <= read_address + 7'd1;
    end
  end

  always_ff @(posedge clk) begin
    amp_rd_addr <= read_address;
  end

  // FIFO
  assign pop = (fill != 3'd0) & (!valid_q | amp_ready);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      write_pointer <= write_pointer + 2'(amp_rd_valid);
      read_pointer <= read_pointer + 2'(pop);
      fill <= fill + 3'(amp_rd_valid) - 3'(pop);
    end
  end

  // FIFO ENTRIES
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry;

    cdm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((amp_rd_valid & (write_pointer == 2'(i))) | !reset_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= amp_rd_data;
    end

    assign fifo[i] = entry;
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_q <= 1'b0;
      target <= '0;
      channel <= '0;
    end else begin
      if (pop) begin
        valid_q <= 1'b1;
      end else if (amp_ready) begin
        valid_q <= 1'b0;
      end
      if (gather_start) begin
        target <= '0;
        channel <= '0;
      end else if (pop) begin
        channel <= channel + 4'd1;
        target <= target + 3'(&channel);
      end
    end
  end

  // The port registers stay on the ungated clock, so that their clock arrives with
  // that of the other port registers.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      final_q <= 1'b0;
      amp_last <= 1'b0;
      amp_bin <= '0;
      amp_rank <= '0;
    end else if (pop) begin
      final_q <= &channel & (target == 3'(desc_count - 4'd1));
      amp_last <= &channel;
      amp_bin <= desc_bins[target];
      amp_rank <= target;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      amp_data <= fifo[read_pointer];
    end
  end

  assign amp_valid = valid_q & !scan_mode;

endmodule
