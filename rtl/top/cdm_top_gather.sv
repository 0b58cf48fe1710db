// Gather: spectrum reads of the listed bins from the four lanes into the amplitude store.
module cdm_top_gather (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // START AND LIST
  input  logic             start,
  input  logic [3:0]       count,
  input  logic [7:0][6:0]  list_bins,
  input  logic [1:0]       run,
  input  logic [9:0]       gate,

  // SPECTRUM READS
  output logic             spec_rd,
  output logic [3:0]       spec_channel,
  output logic [6:0]       spec_bin,
  input  logic [3:0][31:0] spec_data,

  // AMPLITUDE WRITES
  output logic             amp_wr_valid,
  output logic [6:0]       amp_wr_addr,
  output logic [127:0]     amp_wr_data,
  output logic             channel0_issued,
  output logic             done,

  // DESCRIPTOR
  output logic [3:0]       desc_count,
  output logic [7:0][6:0]  desc_bins,
  output logic [1:0]       desc_run,
  output logic [9:0]       desc_gate
);

  logic            descriptor_clk;
  logic            active;
  logic [3:0]      channel;       // position of the last read issued
  logic [2:0]      target;
  logic [2:0]      last_target;
  logic            end_of_channel;
  logic            issue;
  logic [3:0]      issue_channel;
  logic [2:0]      issue_target;

  logic [6:0]      spec_addr;
  logic            spec_last;
  logic [2:0]      pipe_valid;
  logic [2:0][6:0] pipe_addr;
  logic [2:0]      pipe_last;
  logic            amp_wr_last;

  // DESCRIPTOR
  // Count, run and gate drive top ports and stay on the ungated clock. The bins
  // go to the cancellation and the output, and take a gated clock.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      desc_count <= 4'd0;
      desc_run <= 2'd0;
      desc_gate <= 10'd0;
    end else if (start) begin
      desc_count <= count;
      desc_run <= run;
      desc_gate <= gate;
    end
  end

  cdm_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (start | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    desc_bins <= list_bins;
  end

  // READ ORDER
  assign last_target = start ? 3'(count - 4'd1) : 3'(desc_count - 4'd1);
  assign end_of_channel = target == last_target;
  assign issue = start | (active & !(end_of_channel & channel == 4'd15));
  assign issue_channel = start ? 4'd0 : channel + 4'(end_of_channel);
  assign issue_target = (start | end_of_channel) ? 3'd0 : target + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active <= 1'b0;
      spec_rd <= 1'b0;
      channel0_issued <= 1'b0;
    end else begin
      active <= issue;
      spec_rd <= issue;
      channel0_issued <= (channel0_issued & !start) | (issue & issue_channel == 4'd0 & issue_target == last_target);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      channel <= issue_channel;
      target <= issue_target;
    end
  end

  always_ff @(posedge clk) begin
    spec_channel <= issue_channel;
    spec_bin <= start ? list_bins[0] : desc_bins[issue_target];
    spec_addr <= {issue_target, issue_channel};
    spec_last <= issue_channel == 4'd15 & issue_target == last_target;
  end

  // WRITE PIPELINE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= '0;
      amp_wr_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], spec_rd};
      amp_wr_valid <= pipe_valid[2];
      done <= amp_wr_valid & amp_wr_last;
    end
  end

  always_ff @(posedge clk) begin
    pipe_addr <= {pipe_addr[1:0], spec_addr};
    pipe_last <= {pipe_last[1:0], spec_last};
    amp_wr_addr <= pipe_addr[2];
    amp_wr_last <= pipe_last[2];
    amp_wr_data <= spec_data;
  end

endmodule
