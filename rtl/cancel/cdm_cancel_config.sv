// Configuration window of the cancellation partition, holding the copies of the four lanes' codes.
module cdm_cancel_config #(
  parameter int GENERATORS = 4
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        cfg_wr,
  input  logic        cfg_rd,
  input  logic [4:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [6:0]  chirp,
  output logic [3:0]  code_bits     // code bit of each lane at chirp
);

  // PORT REGISTERS
  logic        write_q;
  logic        read_q;
  logic [4:0]  address_q;
  logic [31:0] write_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      write_q <= cfg_wr;
      read_q <= cfg_rd;
    end
    address_q <= cfg_addr;
    write_data_q <= cfg_wdata;
  end

  // CODE WORDS
  // Word 4l+j holds chirps 32j to 32j+31 of lane l. Each word has its own clock gate, which also
  // clears it during reset.
  logic [31:0] code_word [16];

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic        word_clk;
    logic [31:0] word_q;

    cdm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!reset_n || (write_q && address_q == 5'(w))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= reset_n ? write_data_q : '0;

    assign code_word[w] = word_q;
  end

  // CODE LOOKUP
  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [127:0] code;

    assign code = {code_word[4*l+3], code_word[4*l+2], code_word[4*l+1], code_word[4*l]};
    assign code_bits[l] = code[chirp];
  end

  // READ DATA
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    if (!address_q[4])
      read_word = code_word[address_q[3:0]];
    else if (address_q[3:0] == 4'd0)
      read_word = 32'(GENERATORS);
  end

  always_ff @(posedge clk)
    if (read_q)
      cfg_rdata <= read_word;

endmodule
