// REGISTER SHADOW
// Holds what an idle block must read back; the lane counters stay 0 until a gate has run.
logic [31:0] shadow_control = '0;
logic [31:0] shadow_passes = '0;
logic [31:0] shadow_threshold [4] = '{default: '1};
logic [31:0] shadow_code [4][4];
int          shadow_generators = 4;

function automatic void shadow_reset();
  shadow_control = '0;
  shadow_passes = '0;
  for (int i = 0; i < 4; i++) begin
    shadow_threshold[i] = '1;
    for (int j = 0; j < 4; j++)
      shadow_code[i][j] = '0;
  end
endfunction

function automatic logic [31:0] shadow_value(input logic [11:0] address);
  int word;
  int lane;
  word = int'(address[11:2]);
  if (word == 0)
    return shadow_control;
  if (word == 1)
    return 32'h0;
  if (word == 2)
    return shadow_passes;
  if (word >= 4 && word < 8)
    return shadow_threshold[word - 4];
  if (word >= 256 && word < 384) begin
    lane = (word - 256) / 32;
    word = word % 32;
    return word < 4 ? shadow_code[lane][word] : 32'h0;
  end
  if (word >= 384 && word < 416) begin
    word = word - 384;
    if (word < 16)
      return shadow_code[word / 4][word % 4];
    return word == 16 ? 32'(shadow_generators) : 32'h0;
  end
  return 32'h0;
endfunction

// an accepted write to an idle block
function automatic void shadow_write(input logic [11:0] address, input logic [31:0] data);
  int word;
  word = int'(address[11:2]);
  if (word == 0)
    shadow_control = {31'h0, data[0]};
  else if (word == 2)
    shadow_passes = {30'h0, data[1:0]};
  else if (word >= 4 && word < 8)
    shadow_threshold[word - 4] = data;
  else if (word >= 256 && word < 384 && word % 32 < 4)
    shadow_code[(word - 256) / 32][word % 32] = data;
endfunction

// every word of the registers and windows, and every stride-th word of the unmapped space
task automatic check_map(input int stride, input string label);
  logic [31:0] data;
  for (int word = 0; word < 1024; word++) begin
    if (!(word < 8 || (word >= 256 && word < 416) || word % stride == 0))
      continue;
    axi_read(12'(4 * word), data);
    if (data !== shadow_value(12'(4 * word)))
      fail($sformatf("%s: read %03x gives %08x, expected %08x", label, 4 * word, data, shadow_value(12'(4 * word))));
  end
endtask

task automatic check_registers(input string label);
  axi_check(CONTROL, shadow_value(CONTROL), {label, ", CONTROL"});
  axi_check(PASSES, shadow_value(PASSES), {label, ", PASSES"});
  for (int q = 0; q < 4; q++)
    axi_check(THRESHOLD0 + 12'(4 * q), shadow_threshold[q], {label, ", THRESHOLD"});
  for (int lane = 0; lane < 4; lane++)
    for (int word = 0; word < 4; word++)
      axi_check(lane_word(lane, word), shadow_value(lane_word(lane, word)), {label, ", lane window"});
  for (int word = 0; word < 18; word++)
    axi_check(cancel_word(word), shadow_value(cancel_word(word)), {label, ", cancellation window"});
endtask

task automatic shadow_from_case();
  for (int i = 0; i < config_lines; i++)
    shadow_write(config_address(i), config_data(i));
endtask

// Offers one write with its address and data channels apart: the first channel alone for a while,
// then the other. Nothing may be taken before both are there.
task automatic axi_write_split(input logic [11:0] address, input logic [31:0] data, input bit address_first,
                               input int alone_cycles, output axi_result_t result);
  bit response_done;
  int waited;
  result = '{resp: 2'bxx, data: '0, status: AXI_DONE, offer: -1, accept: -1, respond: -1, done: -1};
  @(posedge axi_clk);
  @(negedge clk);
  s_axi_awaddr = address;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hf;
  s_axi_bready = 1'b1;
  if (address_first)
    s_axi_awvalid = 1'b1;
  else
    s_axi_wvalid = 1'b1;
  repeat (alone_cycles) begin
    @(posedge axi_clk);
    if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_bvalid === 1'b1)
      fail($sformatf("write channel taken or answered with only the %s channel offered",
                     address_first ? "address" : "data"));
  end
  @(negedge clk);
  s_axi_awvalid = 1'b1;
  s_axi_wvalid = 1'b1;
  if (control_address(address) && data[0])
    enable_off_since = NEVER;
  response_done = 1'b0;
  waited = 0;
  while (!response_done && waited < axi_timeout) begin
    @(posedge axi_clk);
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      result.accept = cycle;
    if (s_axi_bvalid === 1'b1) begin
      response_done = 1'b1;
      result.resp = s_axi_bresp;
      result.done = cycle;
    end
    waited++;
    @(negedge clk);
    if (result.accept >= 0) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (response_done)
      s_axi_bready = 1'b0;
  end
  if (!response_done) begin
    axi_master_idle();
    result.status = AXI_TIMEOUT;
  end
endtask

// A write and a read offered in one cycle: the write goes first, so the read returns the new value.
task automatic axi_write_read_together(input logic [11:0] address, input logic [31:0] data,
                                       output logic [1:0] write_resp, output logic [1:0] read_resp,
                                       output logic [31:0] read_data);
  bit write_done;
  bit read_done;
  int waited;
  write_resp = 2'bxx;
  read_resp = 2'bxx;
  read_data = 'x;
  @(posedge axi_clk);
  @(negedge clk);
  s_axi_awvalid = 1'b1;
  s_axi_awaddr = address;
  s_axi_wvalid = 1'b1;
  s_axi_wdata = data;
  s_axi_wstrb = 4'hf;
  s_axi_bready = 1'b1;
  s_axi_arvalid = 1'b1;
  s_axi_araddr = address;
  s_axi_rready = 1'b1;
  write_done = 1'b0;
  read_done = 1'b0;
  waited = 0;
  while (!(write_done && read_done) && waited < axi_timeout) begin
    bit write_taken;
    bit read_taken;
    @(posedge axi_clk);
    write_taken = s_axi_awvalid && s_axi_awready === 1'b1;
    read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
    if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
      write_done = 1'b1;
      write_resp = s_axi_bresp;
    end
    if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
      read_done = 1'b1;
      read_resp = s_axi_rresp;
      read_data = s_axi_rdata;
      if (!write_done)
        fail("read answered before the write offered with it");
    end
    waited++;
    @(negedge clk);
    if (write_taken) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
    end
    if (read_taken)
      s_axi_arvalid = 1'b0;
    if (write_done)
      s_axi_bready = 1'b0;
    if (read_done)
      s_axi_rready = 1'b0;
  end
  if (!(write_done && read_done)) begin
    axi_master_idle();
    fail("write and read offered together did not both complete");
  end
endtask

// CONFIGURATION RUN
task automatic run_config();
  logic [31:0] data;
  logic [31:0] pattern;
  logic [1:0]  write_resp;
  logic [1:0]  read_resp;
  logic [3:0]  strobes [10] = '{4'h0, 4'h1, 4'h2, 4'h4, 4'h8, 4'h3, 4'h7, 4'he, 4'hb, 4'hd};
  logic [11:0] unmapped [14] = '{12'h00c, 12'h020, 12'h024, 12'h03c, 12'h100, 12'h200, 12'h3fc,
                                 12'h680, 12'h6fc, 12'h700, 12'h7fc, 12'h800, 12'ha00, 12'hffc};
  axi_result_t result;
  int generators;
  int stop_beat;
  int loop_max;
  int gate_max;

  watchdog_cycles = 200000;
  shadow_reset();
  power_up();

  // reset values over the whole map
  read_generators(generators);
  shadow_generators = generators;
  check_map(1, "after reset");

  // lane windows: words 0 to 3 hold, 4 and 5 clear, the rest read 0
  for (int lane = 0; lane < 4; lane++)
    for (int word = 0; word < 32; word++) begin
      pattern = {8'(8'ha0 + lane), 8'(word), 16'($urandom)};
      axi_write(lane_word(lane, word), pattern);
      shadow_write(lane_word(lane, word), pattern);
      axi_check(lane_word(lane, word), shadow_value(lane_word(lane, word)), "lane window word just written");
    end

  // The codes again from lane 3 CODE3 down to lane 0 CODE0. A write that also lands on a higher code
  // word, or on its copy, was overwritten in the ascending pass but shows here.
  for (int index = 15; index >= 0; index--) begin
    pattern = {8'(8'hc0 + index / 4), 8'(index % 4), 16'($urandom)};
    axi_write(lane_word(index / 4, index % 4), pattern);
    shadow_write(lane_word(index / 4, index % 4), pattern);
  end
  for (int index = 0; index < 16; index++) begin
    axi_check(lane_word(index / 4, index % 4), shadow_code[index / 4][index % 4], "code written in descending order");
    axi_check(cancel_word(index), shadow_code[index / 4][index % 4], "copy of a code written in descending order");
  end

  // cancellation window: code copies and GENERATORS, bus writes ignored
  for (int word = 0; word < 32; word++) begin
    axi_write_full(cancel_word(word), ~shadow_value(cancel_word(word)), 4'hf, 0, 1'b0, result);
    if (result.status != AXI_DONE)
      fail($sformatf("write to cancellation word %0d: %s", word, axi_status_text(result)));
  end

  // control registers, fields and ignored address bits
  axi_write(PASSES, 32'hffff_ffff);
  shadow_write(PASSES, 32'hffff_ffff);
  for (int q = 0; q < 4; q++) begin
    pattern = {$urandom};
    axi_write(THRESHOLD0 + 12'(4 * q), pattern);
    shadow_write(THRESHOLD0 + 12'(4 * q), pattern);
  end
  pattern = 32'h0bad_cafe;
  axi_write(THRESHOLD0 + 12'h2, pattern);
  shadow_write(THRESHOLD0, pattern);
  axi_check(THRESHOLD0 + 12'h3, pattern, "THRESHOLD0 read with address bits 1:0 set");
  axi_write(CONTROL, 32'hffff_fffe);
  axi_write(STATUS, 32'hffff_ffff);

  // unmapped writes are taken and do nothing
  foreach (unmapped[i])
    axi_write(unmapped[i], 32'hffff_ffff);

  // partial strobes are refused
  foreach (strobes[i]) begin
    axi_write_strobe(THRESHOLD0 + 12'h4, ~shadow_threshold[1], strobes[i], SLVERR);
    axi_write_strobe(lane_word(2, 1), ~shadow_code[2][1], strobes[i], SLVERR);
  end
  check_map(8, "after window, field, unmapped and strobe writes");

  // a write and a read of one register offered together
  pattern = 32'h1357_9bdf;
  axi_write_read_together(THRESHOLD0 + 12'h8, pattern, write_resp, read_resp, data);
  shadow_write(THRESHOLD0 + 12'h8, pattern);
  if (write_resp !== OKAY || read_resp !== OKAY || data !== pattern)
    fail($sformatf("write and read together: responses %0d %0d, read %08x, expected the new %08x",
                   write_resp, read_resp, data, pattern));

  // CONTROL with a partial strobe must not start the stream
  load_case("smoke");
  configure_case();
  shadow_from_case();
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  axi_write_strobe(CONTROL, 32'h1, 4'h1, SLVERR);
  wait_clk(40);
  if (cube_pointer != 0)
    fail("cube beats taken after a refused CONTROL write");
  axi_check(CONTROL, 32'h0, "CONTROL after a refused write");

  // data channel alone, then the address: nothing happens until both are there
  axi_write_split(CONTROL, 32'h1, 1'b0, 24, result);
  if (result.status != AXI_DONE || result.resp !== OKAY)
    fail($sformatf("CONTROL write with the data first: %s", axi_status_text(result)));
  finish_case(40000);

  // running and idle with ENABLE set: configuration refused, registers unchanged
  axi_write_refused(PASSES, 32'h0);
  axi_write_refused(THRESHOLD0, ~shadow_threshold[0]);
  axi_write_refused(lane_word(0, 0), ~shadow_code[0][0]);
  axi_write_refused(lane_word(3, 4), 32'h0);
  shadow_control = 32'h1;
  axi_check(PASSES, shadow_passes, "PASSES after a refused write");
  axi_check(THRESHOLD0, shadow_threshold[0], "THRESHOLD0 after a refused write");
  axi_check(lane_word(0, 0), shadow_code[0][0], "lane 0 CODE0 after a refused write");
  axi_check(cancel_word(0), shadow_code[0][0], "copy of lane 0 CODE0 after a refused write");
  axi_read(lane_word(3, 4), data);
  if (data == 0)
    fail("lane 3 LOOP_MAX reads 0 after a pass, or a refused write cleared it");

  // address channel alone, then the data: the smoke case again, stopped after 100 beats
  set_enable(1'b0);
  shadow_control = 32'h0;
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, 100, 0);
  axi_write_split(CONTROL, 32'h1, 1'b1, 24, result);
  if (result.status != AXI_DONE || result.resp !== OKAY)
    fail($sformatf("CONTROL write with the address first: %s", axi_status_text(result)));
  wait_cube_taken(100);
  set_enable(1'b0);

  // a partial load is busy and takes the rest of its gate with ENABLE clear
  read_status(data);
  if (!data[0])
    fail("BUSY clear with a gate partly loaded");
  axi_write_refused(THRESHOLD0 + 12'h8, ~shadow_threshold[2]);
  axi_check(THRESHOLD0 + 12'h8, shadow_threshold[2], "THRESHOLD2 after a write refused during a partial load");
  cube_end = cube_lines;
  finish_case(40000);

  // start, stop in the middle of the stream, reconfigure
  load_case("targets_k");
  configure_case();
  shadow_from_case();
  expect_amp(0, beats_before_gate('h043));
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  stop_beat = 512 + 100;
  wait_cube_pointer(stop_beat);
  set_enable(1'b0);
  note($sformatf("ENABLE cleared at cube beat %0d", cube_pointer));

  // BUSY alone refuses configuration
  read_status(data);
  if (!data[0])
    fail("BUSY clear while gates are in flight");
  axi_write_refused(THRESHOLD0 + 12'h4, ~shadow_threshold[1]);
  axi_write_refused(lane_word(2, 3), ~shadow_code[2][3]);
  axi_write_refused(PASSES, 32'h3);
  axi_check(THRESHOLD0 + 12'h4, shadow_threshold[1], "THRESHOLD1 after a write refused while busy");
  axi_check(lane_word(2, 3), shadow_code[2][3], "lane 2 CODE3 after a write refused while busy");
  axi_check(cancel_word(11), shadow_code[2][3], "copy of lane 2 CODE3 after a write refused while busy");
  axi_check(PASSES, shadow_passes, "PASSES after a write refused while busy");

  // the gate in flight completes, the next one stays out
  wait_amp_taken(amp_end);
  wait_not_busy(60000);
  wait_clk(200);
  if (cube_pointer != 1024 || !cube_valid)
    fail($sformatf("stream stopped at beat %0d, expected the boundary at 1024 with beat 1024 still offered", cube_pointer));
  stop_cube();
  axi_check(STATUS, 32'h0, "STATUS after the stop");

  // lane counters clear on write
  read_lane_counters(loop_max, gate_max);
  if (loop_max == 0 || gate_max == 0)
    fail($sformatf("lane counters read LOOP_MAX %0d GATE_MAX %0d after two gates with passes", loop_max, gate_max));
  for (int lane = 0; lane < 4; lane++) begin
    axi_write(lane_word(lane, 4), 32'h0);
    axi_write(lane_word(lane, 5), 32'h0);
  end
  check_registers("after the stop");

  // a different configuration, from an idle block
  play_case("ties", 0, 100);
  shadow_from_case();
  check_registers("after the ties case");
endtask
