// Amplitude store: two register files behind the gather's write port and a shared read port.
module cdm_cancel_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         amp_wr_valid,
  input  logic [6:0]   amp_wr_addr,
  input  logic [127:0] amp_wr_data,
  input  logic         amp_rd_req,
  input  logic [6:0]   amp_rd_addr,
  output logic         amp_rd_valid,
  output logic [127:0] amp_rd_data,
  input  logic         prefetch,          // generator read, wins the read port
  input  logic [6:0]   prefetch_address,
  output logic         write_valid,       // write port after its input register
  output logic [6:0]   write_address,
  output logic [127:0] write_data,
  output logic [127:0] read_data          // data of a read in the previous cycle
);

  // PORT REGISTERS
  logic       request_q;
  logic [6:0] request_address_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      request_q <= 1'b0;
    end else begin
      write_valid <= amp_wr_valid;
      request_q <= amp_rd_req;
    end
    write_address <= amp_wr_addr;
    write_data <= amp_wr_data;
    request_address_q <= amp_rd_addr;
  end

  // OUTPUT READ QUEUE
  // A request that finds the port taken by a prefetch waits here. The top keeps at most four
  // requests outstanding, so four entries never overflow.
  logic [6:0] queue [4];
  logic [2:0] queue_head;
  logic [2:0] queue_tail;
  logic       queue_empty;
  logic       output_read;
  logic [6:0] output_address;
  logic       push;
  logic       pop;

  assign queue_empty = queue_head == queue_tail;
  assign output_read = !prefetch && (!queue_empty || request_q);
  assign output_address = queue_empty ? request_address_q : queue[queue_head[1:0]];
  assign push = request_q && !(output_read && queue_empty);
  assign pop = output_read && !queue_empty;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (push)
        queue_tail <= queue_tail + 3'd1;
      if (pop)
        queue_head <= queue_head + 3'd1;
    end
    if (push)
      queue[queue_tail[1:0]] <= request_address_q;
  end

  // MACROS
  // Lanes 0 and 1 of an entry go to the first macro, lanes 2 and 3 to the second.
  logic       read;
  logic [6:0] read_address;

  assign read = prefetch || output_read;
  assign read_address = prefetch ? prefetch_address : output_address;

  cdm_regfile_128x64 u_store_low (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data[63:0]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[63:0])
  );

  cdm_regfile_128x64 u_store_high (
    .clk           (clk),
    .write         (write_valid),
    .write_address (write_address),
    .write_data    (write_data[127:64]),
    .read          (read),
    .read_address  (read_address),
    .read_data     (read_data[127:64])
  );

  // READ ANSWER
  logic output_return;
  logic answer_clk;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_return <= 1'b0;
      amp_rd_valid <= 1'b0;
    end else begin
      output_return <= output_read;
      amp_rd_valid <= output_return;
    end
  end

  cdm_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (output_return || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk)
    amp_rd_data <= read_data;

endmodule
