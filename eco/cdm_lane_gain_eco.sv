// Logic of the gain change as it is spliced into the frozen lane, between the frozen registers' inverted outputs.
module cdm_lane_gain_eco (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        write_n,           // configuration port registers, QN
  input  logic        read_n,
  input  logic [4:0]  address_n,
  input  logic [7:0]  write_data_n,
  input  logic [7:0]  read_next,         // frozen D of cfg_rdata[7:0]
  output logic [7:0]  read_next_gain,    // new D of cfg_rdata[7:0]
  input  logic [31:0] power_n,           // power unit registers, QN
  input  logic        power_valid_n,
  input  logic [3:0]  power_channel_n,
  input  logic [6:0]  power_index_n,
  input  logic [35:0] stored_n,
  output logic [31:0] scaled_power_n,    // the same two cycles later, for their loads
  output logic        scaled_valid_n,
  output logic [3:0]  scaled_channel_n,
  output logic [6:0]  scaled_index_n,
  output logic [35:0] scaled_stored_n
);

  // CONFIGURATION
  logic [127:0] gain;
  logic [7:0]   table_data;
  logic         table_read;

  cdm_lane_gain_table u_gain_table (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .write      (!write_n && !address_n[4]),
    .address    (~address_n[3:0]),
    .write_data (~write_data_n),
    .gain       (gain),
    .read_data  (table_data)
  );

  // Words 16 to 31 read the table. The frozen read data is zero there.
  assign table_read = !read_n && !address_n[4];
  assign read_next_gain = table_read ? table_data : read_next;

  // POWER
  logic [31:0] scaled_power;
  logic        scaled_valid;
  logic [3:0]  scaled_channel;
  logic [6:0]  scaled_index;
  logic [35:0] scaled_stored;

  cdm_lane_gain_scale u_gain_scale (
    .clk            (clk),
    .reset_n        (reset_n),
    .power          (~power_n),
    .power_valid    (!power_valid_n),
    .power_channel  (~power_channel_n),
    .power_index    (~power_index_n),
    .stored         (~stored_n),
    .gain           (gain),
    .scaled_power   (scaled_power),
    .scaled_valid   (scaled_valid),
    .scaled_channel (scaled_channel),
    .scaled_index   (scaled_index),
    .scaled_stored  (scaled_stored)
  );

  assign scaled_power_n = ~scaled_power;
  assign scaled_valid_n = !scaled_valid;
  assign scaled_channel_n = ~scaled_channel;
  assign scaled_index_n = ~scaled_index;
  assign scaled_stored_n = ~scaled_stored;

endmodule
