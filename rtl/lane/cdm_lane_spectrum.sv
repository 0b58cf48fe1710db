// Spectrum store of one run: whole-word writes in FFT output order and the spec_ read port.
module cdm_lane_spectrum (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        value_valid,
  input  logic [3:0]  value_channel,
  input  logic [6:0]  value_index,     // FFT output order
  input  logic [31:0] value,
  output logic        run_written,     // channel 15, index 127 written this cycle
  input  logic        spec_rd,
  input  logic [3:0]  spec_channel,
  input  logic [6:0]  spec_bin,
  output logic [31:0] spec_data
);

  // WORD ASSEMBLY
  // Outputs 4w to 4w+3 of a channel form word w; the fourth is written with the first three.
  logic [31:0]  held [3];
  logic         write_now;
  logic [7:0]   write_address;
  logic [127:0] write_word;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++) begin
      if (value_valid && value_index[1:0] == 2'(j)) begin
        held[j] <= value;
      end
    end
  end

  assign write_now = value_valid && value_index[1:0] == 2'd3;
  assign write_address = {value_channel[2:0], value_index[6:2]};
  assign write_word = {value, held[2], held[1], held[0]};
  assign run_written = write_now && value_channel == 4'd15 && value_index == 7'd127;

  // READ REQUEST
  logic       read_now;
  logic [3:0] read_channel;
  logic [6:0] read_bin;
  logic [6:0] read_position;
  logic [7:0] read_address;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_now <= 1'b0;
    end else begin
      read_now <= spec_rd;
    end
  end

  always_ff @(posedge clk) begin
    read_channel <= spec_channel;
    read_bin <= spec_bin;
  end

  always_comb begin
    for (int b = 0; b < 7; b++) begin
      read_position[b] = read_bin[6-b];
    end
  end

  assign read_address = {read_channel[2:0], read_position[6:2]};

  // SPECTRUM MACROS
  // Channels 0 to 7 are in the first macro and 8 to 15 in the second. A write wins over a
  // read of the same macro, which the top never issues.
  logic [127:0] read_data [2];

  for (genvar m = 0; m < 2; m++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = write_now && value_channel[3] == 1'(m);
    assign bank_read = read_now && read_channel[3] == 1'(m);

    cdm_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (bank_write | bank_read),
      .write      (bank_write),
      .address    (bank_write ? write_address : read_address),
      .write_data (write_word),
      .read_data  (read_data[m])
    );
  end

  // ASSERTION START
  // Registers hold random values until the first reset. The check below starts four edges after
  // the first with reset low, so that a look back of up to three cycles sees only reset values.
  // Only the assertion reads this register, so synthesis removes it.
  logic [3:0] checked = 4'd0;

  always_ff @(posedge clk)
    checked <= {checked[2:0], checked[0] | !reset_n};

  one_access: assert property (@(posedge clk) disable iff (!reset_n || !checked[3])
    !(write_now && read_now && value_channel[3] == read_channel[3]));

  // READ DATA
  logic       data_due;
  logic       data_bank;
  logic [1:0] data_item;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_due <= 1'b0;
    end else begin
      data_due <= read_now;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= read_channel[3];
    data_item <= read_position[1:0];
  end

  always_ff @(posedge clk) begin
    if (data_due) begin
      spec_data <= read_data[data_bank][32*data_item +: 32];
    end
  end

endmodule
