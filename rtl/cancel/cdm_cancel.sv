// Cancellation partition: re-spreads the detected targets and subtracts them from the residual.
module cdm_cancel #(
  parameter int GENERATORS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_wr,
  input  logic         cfg_rd,
  input  logic [4:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic [31:0]  cfg_rdata,
  input  logic         tgt_start,
  input  logic [3:0]   tgt_count,
  input  logic [55:0]  tgt_bins,
  output logic         smp_valid,
  output logic [31:0]  smp_data,
  output logic [6:0]   smp_chirp,
  output logic [3:0]   smp_channel,
  output logic         smp_gate,
  output logic         res_rd,
  output logic         res_wr,
  output logic [8:0]   res_addr,
  output logic [127:0] res_wdata,
  input  logic [127:0] res_rdata,
  input  logic         amp_wr_valid,
  input  logic [6:0]   amp_wr_addr,
  input  logic [127:0] amp_wr_data,
  input  logic         amp_rd_req,
  input  logic [6:0]   amp_rd_addr,
  output logic         amp_rd_valid,
  output logic [127:0] amp_rd_data,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // RESET
  logic reset_n;

  always_ff @(posedge clk)
    reset_n <= rst_n;

  // SCAN
  // Chains are stitched after synthesis, which connects scan_in and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in;
  assign scan_out = 2'b00;

  // CONFIGURATION
  logic [6:0] code_chirp;
  logic [3:0] code_lookup;

  cdm_cancel_config #(
    .GENERATORS (GENERATORS)
  ) u_config (
    .clk       (clk),
    .reset_n   (reset_n),
    .scan_en   (scan_en),
    .cfg_wr    (cfg_wr),
    .cfg_rd    (cfg_rd),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_rdata (cfg_rdata),
    .chirp     (code_chirp),
    .code_bits (code_lookup)
  );

  // AMPLITUDE STORE
  logic         prefetch;
  logic [6:0]   prefetch_address;
  logic         write_valid;
  logic [6:0]   write_address;
  logic [127:0] write_data;
  logic [127:0] store_data;

  cdm_cancel_store u_store (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .amp_wr_valid     (amp_wr_valid),
    .amp_wr_addr      (amp_wr_addr),
    .amp_wr_data      (amp_wr_data),
    .amp_rd_req       (amp_rd_req),
    .amp_rd_addr      (amp_rd_addr),
    .amp_rd_valid     (amp_rd_valid),
    .amp_rd_data      (amp_rd_data),
    .prefetch         (prefetch),
    .prefetch_address (prefetch_address),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .write_data       (write_data),
    .read_data        (store_data)
  );

  // SEQUENCER
  logic                        run_start;
  logic                        run_pass;
  logic [3:0]                  targets;
  logic [9:0]                  read_count;
  logic                        bank_write;
  logic                        bank_write_bank;
  logic [2:0]                  bank_write_slot;
  logic                        bank_from_store;
  logic                        select_bank;
  logic                        select_cycle;
  logic [3:0]                  code_bits;
  logic [GENERATORS-1:0]       generator_enable;
  logic [GENERATORS-1:0][1:0][6:0] generator_phases;
  logic                        part_valid;
  logic                        part_cycle;
  logic                        group_first;
  logic                        pass_take;

  cdm_cancel_sequencer #(
    .GENERATORS (GENERATORS)
  ) u_sequencer (
    .clk              (clk),
    .reset_n          (reset_n),
    .tgt_start        (tgt_start),
    .tgt_count        (tgt_count),
    .tgt_bins         (tgt_bins),
    .write_valid      (write_valid),
    .write_address    (write_address),
    .read_count       (read_count),
    .run_start        (run_start),
    .run_pass         (run_pass),
    .targets          (targets),
    .prefetch         (prefetch),
    .prefetch_address (prefetch_address),
    .bank_write       (bank_write),
    .bank_write_bank  (bank_write_bank),
    .bank_write_slot  (bank_write_slot),
    .bank_from_store  (bank_from_store),
    .select_bank      (select_bank),
    .select_cycle     (select_cycle),
    .code_chirp       (code_chirp),
    .code_lookup      (code_lookup),
    .code_bits        (code_bits),
    .generator_enable (generator_enable),
    .generator_phases (generator_phases),
    .part_valid       (part_valid),
    .part_cycle       (part_cycle),
    .group_first      (group_first),
    .pass_take        (pass_take)
  );

  // AMPLITUDE BANKS
  logic [GENERATORS-1:0][127:0] operand;

  cdm_cancel_bank #(
    .GENERATORS (GENERATORS)
  ) u_bank (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write        (bank_write),
    .write_bank   (bank_write_bank),
    .write_slot   (bank_write_slot),
    .from_store   (bank_from_store),
    .bypass_data  (write_data),
    .store_data   (store_data),
    .select_bank  (select_bank),
    .select_cycle (select_cycle),
    .operand      (operand)
  );

  // GENERATORS
  logic [GENERATORS-1:0][18:0] part_real;
  logic [GENERATORS-1:0][18:0] part_imag;

  for (genvar g = 0; g < GENERATORS; g++) begin : g_generator
    cdm_cancel_generator u_generator (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .enable    (generator_enable[g]),
      .amplitude (operand[g]),
      .code_bits (code_bits),
      .phases    (generator_phases[g]),
      .cycle     (select_cycle),
      .part_real (part_real[g]),
      .part_imag (part_imag[g])
    );
  end

  // ACCUMULATION
  logic [2:0][21:0] correction_real;
  logic [2:0][21:0] correction_imag;

  cdm_cancel_accumulate #(
    .GENERATORS (GENERATORS)
  ) u_accumulate (
    .clk             (clk),
    .targets         (targets),
    .part_valid      (part_valid),
    .part_cycle      (part_cycle),
    .part_real       (part_real),
    .part_imag       (part_imag),
    .group_first     (group_first),
    .correction_real (correction_real),
    .correction_imag (correction_imag)
  );

  // RESIDUAL AND SAMPLE STREAM
  cdm_cancel_residual u_residual (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (scan_en),
    .run_start       (run_start),
    .run_pass        (run_pass),
    .pass_take       (pass_take),
    .correction_real (correction_real),
    .correction_imag (correction_imag),
    .read_count      (read_count),
    .res_rd          (res_rd),
    .res_wr          (res_wr),
    .res_addr        (res_addr),
    .res_wdata       (res_wdata),
    .res_rdata       (res_rdata),
    .smp_valid       (smp_valid),
    .smp_data        (smp_data),
    .smp_chirp       (smp_chirp),
    .smp_channel     (smp_channel),
    .smp_gate        (smp_gate)
  );

endmodule
