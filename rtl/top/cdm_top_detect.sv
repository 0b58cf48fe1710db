// Detection: sum of the four lanes' power, threshold and the sorted list of up to eight targets.
module cdm_top_detect (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,

  // POWER FROM THE LANES
  input  logic             pwr_valid,        // lane 0; the lanes run in lockstep
  input  logic [6:0]       pwr_bin,
  input  logic [3:0][35:0] pwr_sum,

  // RUN
  input  logic [1:0]       run,
  input  logic [3:0][31:0] thresholds,

  // LIST
  output logic             done,             // the run's list is final
  output logic [3:0]       count,
  output logic [7:0][6:0]  list_bins
);

  logic             valid_1;
  logic [6:0]       bin_1;
  logic [3:0][35:0] sum_1;
  logic [6:0]       position;

  logic             valid_2;
  logic             first_2;
  logic             last_2;
  logic [6:0]       bin_2;
  logic [36:0]      pair_low;
  logic [36:0]      pair_high;

  logic             valid_3;
  logic             first_3;
  logic             last_3;
  logic [6:0]       bin_3;
  logic [37:0]      total_3;

  logic             step;
  logic             above;
  logic             first;
  logic             last;
  logic [6:0]       bin_4;
  logic [37:0]      total_4;

  logic             list_clk;
  logic [7:0]       valid;
  logic [7:0][37:0] totals;
  logic [7:0]       base_valid;
  logic [7:0]       beats;
  logic [7:0]       prior;
  logic [7:0]       insert;
  logic [7:0]       shift;
  logic [7:0][37:0] totals_prior;
  logic [7:0][6:0]  bins_prior;

  // CHANNEL STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= pwr_valid;
    end
  end

  always_ff @(posedge clk) begin
    bin_1 <= pwr_bin;
    sum_1 <= pwr_sum;
  end

  // SUM
  // A run sends exactly 128 sums, so their count marks the first and the last.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      position <= '0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      step <= 1'b0;
      done <= 1'b0;
    end else begin
      position <= position + 7'(valid_1);
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      step <= valid_3;
      done <= step & last;
    end
  end

  always_ff @(posedge clk) begin
    first_2 <= position == 7'd0;
    last_2 <= position == 7'd127;
    bin_2 <= bin_1;
    pair_low <= {1'b0, sum_1[0]} + {1'b0, sum_1[1]};
    pair_high <= {1'b0, sum_1[2]} + {1'b0, sum_1[3]};

    first_3 <= first_2;
    last_3 <= last_2;
    bin_3 <= bin_2;
    total_3 <= {1'b0, pair_low} + {1'b0, pair_high};

    above <= total_3[37:6] > thresholds[run];
    first <= first_3;
    last <= last_3;
    bin_4 <= bin_3;
    total_4 <= total_3;
  end

  // LIST
  cdm_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (step | !reset_n),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // Bins are unique within a run, so comparing {T, inverted bin} ranks equal
  // sums by the lower bin.
  always_comb begin
    base_valid = first ? 8'd0 : valid;
    for (int i = 0; i < 8; i++) begin
      beats[i] = !base_valid[i] | ({total_4, ~bin_4} > {totals[i], ~list_bins[i]});
    end
  end

  assign prior = {beats[6:0], 1'b0};
  assign insert = {8{above}} & beats & ~prior;
  assign shift = {8{above}} & beats & prior;
  assign totals_prior = {totals[6:0], 38'd0};
  assign bins_prior = {list_bins[6:0], 7'd0};

  always_ff @(posedge list_clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= (base_valid & ~shift & ~insert) | ({base_valid[6:0], 1'b0} & shift) | insert;
    end
  end

  always_ff @(posedge list_clk) begin
    for (int i = 0; i < 8; i++) begin
      if (insert[i]) begin
        totals[i] <= total_4;
        list_bins[i] <= bin_4;
      end else if (shift[i]) begin
        totals[i] <= totals_prior[i];
        list_bins[i] <= bins_prior[i];
      end
    end
  end

  // COUNT OF THE THERMOMETER VALID BITS
  assign count[3] = valid[7];
  assign count[2] = valid[3] & !valid[7];
  assign count[1] = (valid[1] & !valid[3]) | (valid[5] & !valid[7]);
  assign count[0] = (valid[0] & !valid[1]) | (valid[2] & !valid[3]) | (valid[4] & !valid[5]) | (valid[6] & !valid[7]);

endmodule
