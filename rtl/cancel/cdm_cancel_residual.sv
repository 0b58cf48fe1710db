// Residual side: word prefetch, subtraction, the sample stream to the lanes and the write-back.
module cdm_cancel_residual (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              run_start,
  input  logic              run_pass,       // with run_start: a cancellation pass, else run 0
  input  logic              pass_take,      // the next sample's corrections arrive in the next cycle
  input  logic [2:0][21:0]  correction_real,
  input  logic [2:0][21:0]  correction_imag,
  output logic [9:0]        read_count,     // words read so far in this run
  output logic              res_rd,
  output logic              res_wr,
  output logic [8:0]        res_addr,
  output logic [127:0]      res_wdata,
  input  logic [127:0]      res_rdata,
  output logic              smp_valid,
  output logic [31:0]       smp_data,
  output logic [6:0]        smp_chirp,
  output logic [3:0]        smp_channel,
  output logic              smp_gate
);

  localparam int DEPTH = 4;

  // RUN STATE
  logic run_active;
  logic pass_q;
  logic take;
  logic take_last;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_active <= 1'b0;
      pass_q <= 1'b0;
    end else if (run_start) begin
      run_active <= 1'b1;
      pass_q <= run_pass;
    end else if (take && take_last) begin
      run_active <= 1'b0;
    end
  end

  // READ SCHEDULE
  // A read goes out whenever the buffer has room, counting words still on their way, and no
  // write-back takes the port in this cycle.
  logic       write_now;
  logic       read_now;
  logic       pop;
  logic [9:0] read_base;
  logic [2:0] reserved;
  logic [2:0] reserved_base;

  assign read_base = run_start ? '0 : read_count;
  assign reserved_base = run_start ? '0 : reserved;
  assign read_now = (run_active || run_start) && !read_base[9] && reserved_base < 3'(DEPTH) && !write_now;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_count <= '0;
      reserved <= '0;
    end else begin
      read_count <= read_base + 10'(read_now);
      reserved <= reserved_base + 3'(read_now) - 3'(pop);
    end
  end

  // RESIDUAL PORT
  logic [3:0]   arriving;      // reads on their way, by cycles since res_rd
  logic [127:0] read_data_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_rd <= 1'b0;
      res_wr <= 1'b0;
      res_addr <= '0;
      arriving <= '0;
    end else begin
      res_rd <= read_now;
      res_wr <= write_now;
      res_addr <= write_now ? {smp_channel, smp_chirp[6:2]} : read_base[8:0];
      arriving <= {arriving[2:0], res_rd};
    end
    read_data_q <= res_rdata;
  end

  // WORD BUFFER
  logic [2:0]   fill_pointer;
  logic [2:0]   take_pointer;
  logic         buffer_empty;
  logic [127:0] buffer_word [DEPTH];

  assign buffer_empty = fill_pointer == take_pointer;

  for (genvar i = 0; i < DEPTH; i++) begin : g_buffer
    logic         word_clk;
    logic [127:0] word_q;

    cdm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!reset_n || (arriving[3] && fill_pointer[1:0] == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk)
      word_q <= read_data_q;

    assign buffer_word[i] = word_q;
  end

  // TAKE
  // Run 0 takes a sample whenever one is buffered. A pass takes it one cycle before its
  // corrections are complete, and the sequencer issues no sample whose word is not on its way.
  logic [6:0]  take_chirp;
  logic [3:0]  take_channel;
  logic [31:0] sample_q;
  logic        sample_valid;

  assign take = pass_q ? pass_take : run_active && !buffer_empty;
  assign take_last = take_chirp == 7'd127 && take_channel == 4'd15;
  assign pop = take && take_chirp[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fill_pointer <= '0;
      take_pointer <= '0;
      take_chirp <= '0;
      take_channel <= '0;
      sample_valid <= 1'b0;
    end else begin
      if (run_start) begin
        fill_pointer <= '0;
        take_pointer <= '0;
        take_chirp <= '0;
        take_channel <= '0;
      end else begin
        if (arriving[3])
          fill_pointer <= fill_pointer + 3'd1;
        if (pop)
          take_pointer <= take_pointer + 3'd1;
        if (take)
          {take_channel, take_chirp} <= {take_channel, take_chirp} + 11'd1;
      end
      sample_valid <= take;
    end
    sample_q <= buffer_word[take_pointer[1:0]][32*take_chirp[1:0] +: 32];
  end

  // SUBTRACT
  // x - a - b - c is formed as the inverse of ~x + a + b + c, which needs no carry-in.
  function automatic logic [15:0] subtract(input logic [15:0] value, input logic [2:0][21:0] correction);
    logic [22:0] first;
    logic [22:0] second;
    logic [22:0] third;
    logic [22:0] fourth;
    logic [22:0] sum;
    logic [22:0] carry;
    logic [22:0] difference;
    first = ~23'(signed'(value));
    second = 23'(signed'(correction[0]));
    third = 23'(signed'(correction[1]));
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    fourth = 23'(signed'(correction[2]));
    difference = ~((sum ^ carry ^ fourth) + (((sum & carry) | (sum & fourth) | (carry & fourth)) << 1));
    if (!difference[22] && difference[21:15] != '0)
      return 16'h7fff;
    if (difference[22] && difference[21:15] != '1)
      return 16'h8000;
    return difference[15:0];
  endfunction

  // SAMPLE STREAM
  // Chirp and channel count the samples sent in this run. Both start at all ones, so that the
  // first sample is chirp 0 of channel 0.
  logic first_sample;

  assign first_sample = smp_chirp == 7'd127 && smp_channel == 4'd15;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      smp_valid <= 1'b0;
      smp_chirp <= '1;
      smp_channel <= '1;
      smp_gate <= 1'b0;
    end else begin
      smp_valid <= sample_valid;
      smp_gate <= sample_valid && !pass_q && first_sample;
      if (run_start)
        {smp_channel, smp_chirp} <= '1;
      else if (sample_valid)
        {smp_channel, smp_chirp} <= {smp_channel, smp_chirp} + 11'd1;
    end
    smp_data <= {subtract(sample_q[31:16], correction_imag), subtract(sample_q[15:0], correction_real)};
  end

  // WRITE-BACK
  logic [31:0] assembly [3];

  assign write_now = smp_valid && pass_q && smp_chirp[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    for (int j = 0; j < 3; j++)
      if (smp_valid && smp_chirp[1:0] == 2'(j))
        assembly[j] <= smp_data;
    res_wdata <= {smp_data, assembly[2], assembly[1], assembly[0]};
  end

endmodule
