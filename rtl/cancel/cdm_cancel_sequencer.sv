// Pass sequencer: target descriptor, amplitude bank filling, sample issue and the generators' phases.
module cdm_cancel_sequencer #(
  parameter int GENERATORS = 4
) (
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        tgt_start,
  input  logic [3:0]                  tgt_count,
  input  logic [55:0]                 tgt_bins,
  input  logic                        write_valid,       // gather write at the store's input register
  input  logic [6:0]                  write_address,
  input  logic [9:0]                  read_count,
  output logic                        run_start,
  output logic                        run_pass,
  output logic [3:0]                  targets,
  output logic                        prefetch,
  output logic [6:0]                  prefetch_address,
  output logic                        bank_write,
  output logic                        bank_write_bank,
  output logic [2:0]                  bank_write_slot,
  output logic                        bank_from_store,
  output logic                        select_bank,
  output logic                        select_cycle,
  output logic [6:0]                  code_chirp,        // chirp of the next issue
  input  logic [3:0]                  code_lookup,       // code bits at code_chirp
  output logic [3:0]                  code_bits,
  output logic [GENERATORS-1:0]       generator_enable,
  output logic [GENERATORS-1:0][1:0][6:0] generator_phases,  // targets of the first and second cycle
  output logic                        part_valid,
  output logic                        part_cycle,
  output logic                        group_first,
  output logic                        pass_take
);

  // Stages from the issue to the group sums: spread, despread sum, compression, contribution, groups.
  localparam int STAGES = 5;

  // PORT REGISTERS
  logic        start_q;
  logic [3:0]  count_q;
  logic [55:0] bins_q;

  always_ff @(posedge clk) begin
    if (!reset_n)
      start_q <= 1'b0;
    else
      start_q <= tgt_start;
    count_q <= tgt_count;
    bins_q <= tgt_bins;
  end

  assign run_start = start_q;
  assign run_pass = count_q != 4'd0;

  // DESCRIPTOR
  logic        pass_start;
  logic        pass_armed;
  logic        two_cycles;      // more targets than generators
  logic [55:0] target_bins;
  logic        issue_done;
  logic [STAGES-1:0] pipe_valid;

  assign pass_start = start_q && run_pass;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass_armed <= 1'b0;
      targets <= '0;
      two_cycles <= 1'b0;
    end else if (pass_start) begin
      pass_armed <= 1'b1;
      targets <= count_q;
      two_cycles <= count_q > 4'(GENERATORS);
    end else if (start_q) begin
      pass_armed <= 1'b0;
    end else if (issue_done && pipe_valid == '0) begin
      pass_armed <= 1'b0;
    end
    if (pass_start)
      target_bins <= bins_q;
  end

  // GATHER WRITES
  // Channel 0 of a pass goes from the write port straight into bank 0. Later channels are read
  // back from the store, each only after the gather has written it.
  logic       armed_now;
  logic       capture;
  logic [7:0] written;

  assign armed_now = pass_armed || pass_start;
  assign capture = armed_now && write_valid && write_address[3:0] == 4'd0;

  always_ff @(posedge clk) begin
    if (!reset_n)
      written <= '0;
    else if (pass_start)
      written <= 8'(write_valid);
    else if (pass_armed && write_valid)
      written <= written + 8'd1;
  end

  // BANK PREFETCH
  logic       prefetch_done;
  logic [3:0] prefetch_channel;
  logic [2:0] prefetch_slot;
  logic [7:0] prefetch_index;    // place of the entry in the gather's write order
  logic       prefetch_return;
  logic       return_bank;
  logic [2:0] return_slot;
  logic [3:0] issue_channel;
  logic       bank_free;

  // The bank of channel c is free once channel c - 2 has issued its last sample.
  assign bank_free = prefetch_channel - 4'd1 <= issue_channel;
  assign prefetch = pass_armed && !prefetch_done && bank_free && prefetch_index < written;
  assign prefetch_address = {prefetch_slot, prefetch_channel};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prefetch_done <= 1'b0;
      prefetch_channel <= 4'd1;
      prefetch_slot <= '0;
      prefetch_index <= '0;
      prefetch_return <= 1'b0;
    end else begin
      if (pass_start) begin
        prefetch_done <= 1'b0;
        prefetch_channel <= 4'd1;
        prefetch_slot <= '0;
        prefetch_index <= 8'(count_q);
      end else if (prefetch) begin
        prefetch_index <= prefetch_index + 8'd1;
        if (prefetch_slot == 3'(targets - 4'd1)) begin
          prefetch_slot <= '0;
          prefetch_channel <= prefetch_channel + 4'd1;
          prefetch_done <= prefetch_channel == 4'd15;
        end else begin
          prefetch_slot <= prefetch_slot + 3'd1;
        end
      end
      prefetch_return <= prefetch;
    end
    return_bank <= prefetch_channel[0];
    return_slot <= prefetch_slot;
  end

  assign bank_write = capture || prefetch_return;
  assign bank_write_bank = capture ? 1'b0 : return_bank;
  assign bank_write_slot = capture ? write_address[6:4] : return_slot;
  assign bank_from_store = !capture;

  // SAMPLE ISSUE
  // With two cycles a sample, the first cycle may issue while the last target of the channel is
  // still being written, because that target is used in the second cycle. A sample issues only
  // when its word was read at least two cycles earlier, so the word is buffered by its take.
  logic [9:0] words_read;

  always_ff @(posedge clk)
    if (!reset_n || start_q)
      words_read <= '0;
    else
      words_read <= read_count;

  logic [3:0] bank_count [2];
  logic [6:0] issue_chirp;
  logic       issue_cycle;
  logic       issue_bank;
  logic       bank_ok;
  logic       residual_ok;
  logic       issue;
  logic       sample_end;
  logic       channel_end;

  assign issue_bank = issue_channel[0];
  assign bank_ok = issue_cycle
                || bank_count[issue_bank] == targets
                || (two_cycles && bank_count[issue_bank] == targets - 4'd1
                    && bank_write && bank_write_bank == issue_bank);
  assign residual_ok = {1'b0, issue_channel, issue_chirp[6:2]} < words_read;
  assign issue = pass_armed && !issue_done && bank_ok && residual_ok;
  assign sample_end = issue && (!two_cycles || issue_cycle);
  assign channel_end = sample_end && issue_chirp == 7'd127;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_channel <= '0;
      issue_chirp <= '0;
      issue_cycle <= 1'b0;
      issue_done <= 1'b0;
    end else if (pass_start) begin
      issue_channel <= '0;
      issue_chirp <= '0;
      issue_cycle <= 1'b0;
      issue_done <= 1'b0;
    end else if (issue) begin
      issue_cycle <= two_cycles && !issue_cycle;
      if (sample_end)
        issue_chirp <= issue_chirp + 7'd1;
      if (channel_end) begin
        issue_done <= issue_channel == 4'd15;
        if (issue_channel != 4'd15)
          issue_channel <= issue_channel + 4'd1;
      end
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_count
    always_ff @(posedge clk) begin
      if (!reset_n)
        bank_count[b] <= '0;
      else if (pass_start)
        bank_count[b] <= (b == 0 && capture) ? 4'd1 : 4'd0;
      else if (channel_end && issue_bank == 1'(b))
        bank_count[b] <= '0;
      else if (bank_write && bank_write_bank == 1'(b))
        bank_count[b] <= bank_count[b] + 4'd1;
    end
  end

  assign select_bank = issue_bank;
  assign select_cycle = issue_cycle;

  // CODE BITS
  always_comb begin
    code_chirp = issue_chirp;
    if (pass_start)
      code_chirp = '0;
    else if (sample_end)
      code_chirp = issue_chirp + 7'd1;
  end

  always_ff @(posedge clk)
    code_bits <= code_lookup;

  // PHASES
  // Phase of target k at chirp n is v(k) n mod 128. It returns to 0 after chirp 127, so it runs on
  // across channels.
  logic [6:0] phase [8];

  always_ff @(posedge clk)
    for (int k = 0; k < 8; k++)
      if (pass_start)
        phase[k] <= '0;
      else if (sample_end)
        phase[k] <= phase[k] + target_bins[7*k +: 7];

  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    localparam int SECOND = g + GENERATORS < 8 ? g + GENERATORS : g;

    assign generator_enable[g] = pass_armed && 4'(g) < targets;
    assign generator_phases[g] = {phase[SECOND], phase[g]};
  end

  // CONTROL PIPELINE
  // Bit i describes the sample cycle whose results are in register stage i of the generators, and
  // the last bit the cycle in the group sums.
  logic [STAGES-1:0] pipe_cycle;
  logic [STAGES-2:0] pipe_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pipe_valid <= '0;
      pipe_cycle <= '0;
      pipe_last <= '0;
    end else begin
      pipe_valid <= {pipe_valid[STAGES-2:0], issue};
      pipe_cycle <= {pipe_cycle[STAGES-2:0], issue_cycle};
      pipe_last <= {pipe_last[STAGES-3:0], sample_end};
    end
  end

  assign part_valid = pipe_valid[STAGES-2];
  assign part_cycle = pipe_cycle[STAGES-2];
  assign group_first = !pipe_cycle[STAGES-1];
  assign pass_take = pipe_valid[STAGES-2] && pipe_last[STAGES-2];

endmodule
