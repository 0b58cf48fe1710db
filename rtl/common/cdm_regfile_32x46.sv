// Two-port 32x46 register file wrapper, one write and one read a cycle on one clock.
module cdm_regfile_32x46 (
  input  logic        clk,
  input  logic        write,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic        read,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data      // valid the cycle after a read
);

  // Whole-word writes only, so the bit mask is tied high.
  fakeregfile_32x46 u_macro (
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
