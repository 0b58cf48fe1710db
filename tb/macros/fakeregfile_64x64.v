// Behavioural model of the kit's 64x64 two-port register file, with the pins of its LEF and Liberty.
module fakeregfile_64x64 (
  input               wclk,
  input               wen_in,
  input        [5:0]  waddr_in,
  input        [63:0] wdata_in,
  input        [63:0] wmask_in,
  input               rclk,
  input               ren_in,
  input        [5:0]  raddr_in,
  output reg   [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  always @(posedge wclk)
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);

  // A read of the word written in the same cycle returns the old word
  always @(posedge rclk)
    if (ren_in)
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= {64{1'bx}};

endmodule
