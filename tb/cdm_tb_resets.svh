// RESET RUN
// The probe is lane 3 CODE3, whose copy is cancellation word 15; the smoke case sets it.
logic [11:0] probe_address = 12'h58c;
logic [31:0] probe_value = '0;
logic [31:0] smoke_passes = '0;
bit          random_running = 1'b0;
bit          random_axi_active = 1'b0;

task automatic smoke_check(input bit reconfigure, input string label);
  int errors_before;
  errors_before = errors;
  if (reconfigure)
    configure_case();
  amp_check = 1'b1;
  amp_ready_percent = 100;
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  finish_case(40000);
  set_enable(1'b0);
  if (errors != errors_before)
    fail($sformatf("the smoke case failed after %s", label));
endtask

// An access driven in the first cycle after a reset ends; call it on the falling edge that releases the reset.
task automatic first_write(input int limit, input string label);
  axi_result_t result;
  longint first_high;
  first_high = reset_first_high;
  axi_write_full(config_address(0), config_data(0), 4'hf, 0, 1'b1, result);
  if (result.status != AXI_DONE || result.resp !== OKAY)
    fail($sformatf("first write after %s: %s", label, axi_status_text(result)));
  else if (result.accept > accept_deadline(first_high, limit))
    fail($sformatf("first write after %s taken %0d cycles after the first high sample, later than %0d cycles and the next axi_clk edge",
                   label, result.accept - first_high, limit));
  axi_check(config_address(0), config_data(0), {"first write after ", label});
endtask

task automatic first_read(input logic [11:0] address, input logic [31:0] expected, input bit check_data,
                          input longint first_high, input int limit, input string label,
                          output logic [31:0] data);
  axi_result_t result;
  axi_read_full(address, 0, 1'b1, result);
  data = result.data;
  if (result.status != AXI_DONE || result.resp !== OKAY)
    fail($sformatf("first read after %s: %s", label, axi_status_text(result)));
  else if (result.accept > accept_deadline(first_high, limit))
    fail($sformatf("first read after %s taken %0d cycles after the first high sample, later than %0d cycles and the next axi_clk edge",
                   label, result.accept - first_high, limit));
  else if (check_data && result.data !== expected)
    fail($sformatf("first read after %s: %08x, expected %08x", label, result.data, expected));
endtask

// RANDOM START STATES
task automatic random_axi_loop();
  axi_result_t result;
  logic [11:0] address;
  logic [31:0] data;
  logic [3:0]  strobe;
  random_axi_active = 1'b1;
  while (random_running) begin
    case ($urandom_range(5))
      0: address = CONTROL;
      1: address = STATUS;
      2: address = PASSES;
      3: address = THRESHOLD0 + 12'(4 * $urandom_range(3));
      4: address = lane_word($urandom_range(3), $urandom_range(7));
      default: address = 12'($urandom);
    endcase
    data = $urandom;
    if (address[11:4] == 8'h01)
      data = data >> $urandom_range(31);
    strobe = $urandom_range(7) == 0 ? 4'($urandom) : 4'hf;
    if ($urandom_range(1) == 1)
      axi_write_full(address, data, strobe, $urandom_range(2), 1'b0, result);
    else
      axi_read_full(address, $urandom_range(2), 1'b0, result);
    if (result.status == AXI_TIMEOUT)
      fail($sformatf("random transfer to %03x got no response", address));
  end
  random_axi_active = 1'b0;
endtask

task automatic random_then_reset(input int kind);
  string label;
  logic [31:0] data;
  longint start;
  if (kind == 0)
    label = "both resets from a random state";
  else if (kind == 1)
    label = "rst_n from a random state";
  else
    label = "axi_rst_n from a random state";

  note(label);
  amp_check = 1'b0;
  amp_ready_percent = 50;
  cube_gap_percent = 20;
  cube_random = 1'b1;
  random_running = 1'b1;
  fork
    random_axi_loop();
  join_none
  wait_clk($urandom_range(3000, 500));
  random_running = 1'b0;
  start = cycle;
  while (random_axi_active && !overdue(start, 20000, "the random AXI traffic to stop"))
    @(posedge clk);

  if (kind < 2) begin
    cube_random = 1'b0;
    cube_stop = 1'b1;
    if (kind == 0)
      both_resets();
    else
      core_reset(CORE_RESET_CYCLES);
    first_write(CORE_RELEASE_CYCLES, label);
    cube_stop = 1'b0;
    amp_ready_percent = 100;
    amp_check = 1'b1;
    expect_amp(0, 0);
    wait_clk(100);
    axi_check(STATUS, 32'h0, {"STATUS after ", label});
  end else begin
    axi_reset(AXI_RESET_CYCLES);
    first_read(CONTROL, 32'h0, 1'b0, reset_first_high, 2 * AXI_RELEASE_CYCLES, label, data);

    // let the clk domain finish what the random traffic started
    set_enable(1'b0);
    cube_random = 1'b0;
    cube_random_close = 1'b1;
    amp_ready_percent = 100;
    start = cycle;
    while ((cube_random_close || cube_valid) && !overdue(start, 20000, "the random gate in flight to be taken"))
      @(posedge clk);
    if (cube_random_close || cube_valid)
      note($sformatf("framing at beat %0d of a gate, discarding %0d, cube_valid %b cube_ready %b, %0d beats taken",
                     frame_position, frame_discard, cube_valid, cube_ready, cube_taken));
    wait_not_busy(80000);
    axi_write(STATUS, 32'h2);
    amp_check = 1'b1;
    expect_amp(0, 0);
    wait_clk(100);
  end
  smoke_check(1'b1, label);
endtask

// RESETS IN EACH CYCLE OF A TRANSFER
task automatic measure_transfers(output int write_cycles, output int read_cycles);
  axi_result_t result;
  axi_write_full(probe_address, probe_value, 4'hf, 1, 1'b0, result);
  write_cycles = int'((result.done - result.offer) / 2) + 1;
  axi_read_full(probe_address, 1, 1'b0, result);
  read_cycles = int'((result.done - result.offer) / 2) + 1;
  note($sformatf("a write takes %0d axi_clk cycles and a read %0d, with the response held one cycle",
                 write_cycles, read_cycles));
endtask

// rst_n's first low sample lands offset clk edges after the request is driven; offset 1 is the edge that
// first samples it. At offset 0 or below the reset comes first, with its first low sample on an axi_clk
// edge or, with between set, between two, and the request is driven 1 - offset edges after that sample, so
// it is a new transfer that must wait for the release.
task automatic trial_core(input bit write, input int offset, input bit between = 1'b0);
  axi_result_t result;
  logic [31:0] expected;
  logic [31:0] data;
  bit transfer_done;
  longint first_low;
  longint first_high;
  bit in_reset;
  bit late;
  string kind;
  string label;
  if (write)
    kind = "write";
  else
    kind = "read";
  if (offset > 0)
    label = $sformatf("rst_n %0d edges into a %s", offset, kind);
  else if (between)
    label = $sformatf("%s driven %0d edges after rst_n fell between two axi_clk edges", kind, 1 - offset);
  else
    label = $sformatf("%s driven %0d edges after rst_n fell on an axi_clk edge", kind, 1 - offset);

  transfer_done = 1'b0;
  if (offset > 0) begin
    fork
      begin
        if (write)
          axi_write_full(probe_address, ~probe_value, 4'hf, 1, 1'b0, result);
        else
          axi_read_full(probe_address, 1, 1'b0, result);
        transfer_done = 1'b1;
      end
      begin
        @(posedge axi_clk);
        repeat (offset) @(negedge clk);
        core_reset(CORE_RESET_CYCLES);
        if (transfer_done)
          first_read(PASSES, 32'h0, 1'b1, reset_first_high, CORE_RELEASE_CYCLES, label, data);
      end
    join
  end else begin
    @(posedge axi_clk);
    if (!between)
      @(negedge clk);
    fork
      core_reset(CORE_RESET_CYCLES);
      begin
        @(negedge clk);
        repeat (1 - offset) @(negedge clk);
        if (write)
          axi_write_full(probe_address, ~probe_value, 4'hf, 1, 1'b1, result);
        else
          axi_read_full(probe_address, 1, 1'b1, result);
      end
    join
  end
  first_low = reset_first_low;
  first_high = reset_first_high;
  note($sformatf("%s: taken at %0d and answered at %0d with %0d, counting from the first low sample, released at %0d",
                 label, result.accept - first_low, result.respond - first_low, result.resp, first_high - first_low));

  if (result.status != AXI_DONE) begin
    fail($sformatf("%s: %s", label, axi_status_text(result)));
  end else begin
    in_reset = result.accept >= first_low && result.accept < first_high;
    late = result.accept < first_low && result.respond >= first_low + longint'(CORE_QUIET_AGE - 1);
    if ((in_reset || late) && result.resp !== SLVERR)
      fail($sformatf("%s: taken at edge %0d, answered at %0d with %0d, expected SLVERR (rst_n low from %0d to %0d)",
                     label, result.accept, result.respond, result.resp, first_low, first_high - 1));
    if (result.accept >= first_high && result.resp !== OKAY)
      fail($sformatf("%s: taken at edge %0d after the reset, answered %0d", label, result.accept, result.resp));
    if (offset <= 0 && result.accept < first_high)
      fail($sformatf("%s: offered after the first low sample at edge %0d and taken at %0d, before the release at %0d",
                     label, first_low, result.accept, first_high));
    if (!write && result.resp === OKAY) begin
      expected = result.accept < first_low ? probe_value : 32'h0;
      if (result.data !== expected)
        fail($sformatf("%s: read %08x, expected %08x", label, result.data, expected));
    end
  end

  // no write appears that was not answered OKAY after the reset
  expected = write && result.status == AXI_DONE && result.resp === OKAY && result.accept >= first_high
             ? ~probe_value : 32'h0;
  axi_check(probe_address, expected, label);
  axi_check(cancel_word(15), expected, {label, ", cancellation copy"});
  if (offset > 0)
    smoke_check(1'b1, label);
endtask

// axi_rst_n's first low sample lands offset axi_clk edges after the one that first samples the request.
// It runs while a gate is in flight, so it writes CONTROL, which is taken at any time, and reads the probe.
task automatic trial_axi(input bit write, input int offset);
  axi_result_t result;
  logic [31:0] data;
  logic [31:0] previous;
  logic [31:0] written;
  string kind;
  string label;
  if (write)
    kind = "write";
  else
    kind = "read";
  label = $sformatf("axi_rst_n %0d axi_clk edges into a %s", offset, kind);

  axi_read(CONTROL, previous);
  written = {31'h0, ~previous[0]};
  fork
    if (write)
      axi_write_full(CONTROL, written, 4'hf, 1, 1'b0, result);
    else
      axi_read_full(probe_address, 1, 1'b0, result);
    begin
      @(posedge axi_clk);
      @(negedge clk);
      repeat (offset) begin
        @(posedge axi_clk);
        @(negedge clk);
      end
      axi_rst_n = 1'b0;
      reset_first_low = next_axi_edge(cycle);
      repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n = 1'b1;
      reset_first_high = next_axi_edge(cycle);
      first_read(write ? CONTROL : probe_address, 32'h0, 1'b0, reset_first_high, 2 * AXI_RELEASE_CYCLES, label, data);
    end
  join
  if (result.accept < 0)
    note($sformatf("%s: %s, never taken, %08x after the reset", label, axi_status_text(result), data));
  else
    note($sformatf("%s: %s, taken %0d edges before the first low sample, %08x after the reset",
                   label, axi_status_text(result), reset_first_low - result.accept, data));

  if (result.status == AXI_TIMEOUT)
    fail($sformatf("%s: %s", label, axi_status_text(result)));
  if (result.status == AXI_DONE && result.resp !== OKAY)
    fail($sformatf("%s: completed before the reset with response %0d", label, result.resp));
  if (!write) begin
    if (result.status == AXI_DONE && result.data !== probe_value)
      fail($sformatf("%s: read %08x, expected %08x", label, result.data, probe_value));
    if (data !== probe_value)
      fail($sformatf("%s: probe reads %08x after the reset, expected %08x", label, data, probe_value));
  end else if (result.status == AXI_DONE) begin
    if (data !== written)
      fail($sformatf("%s: CONTROL reads %08x after a write completed before the reset, expected %08x", label, data, written));
  end else if (result.accept < 0) begin
    if (data !== previous)
      fail($sformatf("%s: CONTROL reads %08x, but the write was never taken (was %08x)", label, data, previous));
  end else if (data !== previous && data !== written)
    fail($sformatf("%s: CONTROL reads %08x, neither the old nor the new value", label, data));
  if (data !== previous)
    axi_write(CONTROL, previous);
endtask

// READIES ON RESET ENTRY
// Edge E0 (A0) is the first low sample of rst_n (axi_rst_n). From E1 (A1) to the first high sample the
// port's readies must be low, so no transfer is taken while the logic behind the port is in reset.
localparam int ENTRY_BEAT = 200;    // cube beats taken before rst_n falls

bit     entry_core_watch = 1'b0;
bit     entry_axi_watch = 1'b0;
int     entry_core_low = 0;         // low samples of rst_n in the watched reset
int     entry_axi_low = 0;
longint entry_core_first = -1;      // clk edge index of E0
longint entry_axi_first = -1;       // clk edge index of A0
string  entry_label = "";

always @(posedge clk) begin : entry_clk_side
  string taken;
  if (!entry_core_watch) begin
    entry_core_low = 0;
  end else if (!rst_n) begin
    if (entry_core_low == 0) begin
      entry_core_first = cycle;
      if (cube_valid !== 1'b1 || cube_ready !== 1'b1)
        fail($sformatf("%s: cube_valid %b cube_ready %b at E0 (edge %0d), so the stream is not open at full rate and the trial shows nothing",
                       entry_label, cube_valid, cube_ready, cycle));
    end else if (cube_ready !== 1'b0) begin
      taken = "";
      if (cube_valid)
        taken = ": a beat is taken while the clk domain is in reset";
      fail($sformatf("%s: cube_ready is %b at E%0d (edge %0d), after the first low sample of rst_n at edge %0d%s",
                     entry_label, cube_ready, entry_core_low, cycle, entry_core_first, taken));
    end
    entry_core_low++;
  end else if (entry_core_low > 0) begin
    if (cube_ready !== 1'b0)
      fail($sformatf("%s: cube_ready is %b at E%0d (edge %0d), the first high sample of rst_n after its first low sample at edge %0d",
                     entry_label, cube_ready, entry_core_low, cycle, entry_core_first));
    entry_core_low = 0;
  end
end

function automatic string entry_axi_readies();
  string high;
  high = "";
  if (s_axi_awready !== 1'b0)
    high = {high, $sformatf(" s_axi_awready %b", s_axi_awready)};
  if (s_axi_wready !== 1'b0)
    high = {high, $sformatf(" s_axi_wready %b", s_axi_wready)};
  if (s_axi_arready !== 1'b0)
    high = {high, $sformatf(" s_axi_arready %b", s_axi_arready)};
  return high;
endfunction

always @(posedge axi_clk) begin : entry_axi_side
  string high;
  string where;
  if (!entry_axi_watch) begin
    entry_axi_low = 0;
  end else if (!axi_rst_n || entry_axi_low > 0) begin
    if (!axi_rst_n && entry_axi_low == 0) begin
      entry_axi_first = cycle;
    end else begin
      high = entry_axi_readies();
      if (!axi_rst_n)
        where = "after the first low sample of axi_rst_n";
      else
        where = "the first high sample of axi_rst_n after its first low sample";
      if (high != "")
        fail($sformatf("%s:%s at A%0d (edge %0d), %s at edge %0d, with awvalid %b wvalid %b arvalid %b",
                       entry_label, high, entry_axi_low, cycle, where, entry_axi_first,
                       s_axi_awvalid, s_axi_wvalid, s_axi_arvalid));
    end
    entry_axi_low = axi_rst_n ? 0 : entry_axi_low + 1;
  end
end

// rst_n at its minimum length in the middle of a gate streamed at full rate, with E0 between two axi_clk
// edges when between is set. The beat on offer stays up through the reset, so any ready high after E0 takes it.
task automatic entry_core_trial(input bit between);
  string label;
  if (between)
    label = "rst_n between two axi_clk edges with the stream at full rate";
  else
    label = "rst_n on an axi_clk edge with the stream at full rate";
  entry_label = label;
  note(label);
  expect_amp(0, 0);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  wait_cube_pointer(ENTRY_BEAT);

  @(posedge axi_clk);
  if (!between)
    @(negedge clk);
  entry_core_watch = 1'b1;
  core_reset(CORE_RESET_CYCLES);
  cube_stop = 1'b1;
  @(posedge clk);
  @(negedge clk);
  entry_core_watch = 1'b0;
  note($sformatf("%s: E0 at edge %0d, %0d beats taken in all", label, reset_first_low, cube_pointer));
endtask

// Offers a write (awvalid and wvalid) or a read of the probe and holds it, with the response never taken.
task automatic entry_offer(input bit write);
  s_axi_awaddr = probe_address;
  s_axi_wdata = probe_value;
  s_axi_wstrb = 4'hf;
  s_axi_araddr = probe_address;
  s_axi_bready = 1'b0;
  s_axi_rready = 1'b0;
  s_axi_awvalid = write;
  s_axi_wvalid = write;
  s_axi_arvalid = !write;
endtask

// axi_rst_n at its minimum length with A0 offset axi_clk edges after the edge that first samples the offer
// (before it for offset -1). With between set, axi_rst_n is driven one clk cycle later within the axi_clk cycle.
// The master keeps its valids up through the reset, against the AXI reset rule, so that any ready high
// after A0 is a handshake. The write leaves the probe as it is.
task automatic entry_axi_trial(input bit write, input int offset, input bit between);
  string kind;
  string label;
  if (write)
    kind = "write";
  else
    kind = "read";
  if (offset < 0)
    label = $sformatf("axi_rst_n 1 axi_clk edge ahead of a held %s", kind);
  else
    label = $sformatf("axi_rst_n %0d axi_clk edges into a held %s", offset, kind);
  if (between)
    label = {label, ", driven between two axi_clk edges"};
  entry_label = label;

  @(posedge axi_clk);
  @(negedge clk);
  entry_axi_watch = 1'b1;
  fork
    begin
      repeat (offset < 0 ? -offset : 0) begin
        @(posedge axi_clk);
        @(negedge clk);
      end
      entry_offer(write);
    end
    begin
      repeat (offset > 0 ? offset : 0) begin
        @(posedge axi_clk);
        @(negedge clk);
      end
      if (between)
        @(negedge clk);
      axi_rst_n = 1'b0;
      reset_first_low = next_axi_edge(cycle);
      repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
      @(negedge clk);
      axi_master_idle();
      axi_rst_n = 1'b1;
      reset_first_high = next_axi_edge(cycle);
    end
  join
  @(posedge axi_clk);
  @(negedge clk);
  entry_axi_watch = 1'b0;
  axi_check(probe_address, probe_value, label);
endtask

// The sweep puts A0 from one edge before the offer up to its handshake edge without a reset, so one
// trial has A1 on the edge where the ready would be high.
task automatic entry_axi_trials();
  axi_result_t result;
  int edges;
  string kind_name;
  for (int kind = 0; kind < 2; kind++) begin
    if (kind == 0) begin
      kind_name = "write";
      axi_write_full(probe_address, probe_value, 4'hf, 1, 1'b0, result);
    end else begin
      kind_name = "read";
      axi_read_full(probe_address, 1, 1'b0, result);
    end
    if (result.status != AXI_DONE || result.resp !== OKAY) begin
      fail($sformatf("%s of the probe before the axi_rst_n sweep: %s", kind_name, axi_status_text(result)));
      continue;
    end
    edges = int'((result.accept - result.offer) / 2);
    note($sformatf("axi_rst_n sweep: a %s offered from idle is taken %0d axi_clk edges after its first sample, A0 from 1 edge before that sample to %0d after",
                   kind_name, edges, edges));
    for (int offset = -1; offset <= edges; offset++)
      for (int phase = 0; phase < 2; phase++)
        entry_axi_trial(kind == 0, offset, 1'(phase));
  end
endtask

task automatic run_resets();
  logic [31:0] data;
  int write_cycles;
  int read_cycles;
  axi_result_t result;
  longint start;

  watchdog_cycles = 800000;
  load_case("smoke");
  for (int i = 0; i < config_lines; i++) begin
    if (config_address(i) == probe_address)
      probe_value = config_data(i);
    if (config_address(i) == PASSES)
      smoke_passes = config_data(i);
  end
  if (probe_value == 0)
    fail("the smoke case leaves lane 3 CODE3 at its reset value, so it cannot serve as the probe");

  // both resets at their minimum length from the simulator's start state
  note("both resets at power-up");
  power_up();
  first_write(CORE_RELEASE_CYCLES, "power-up");
  smoke_check(1'b1, "power-up");

  // rst_n alone at beat 300, with beat 0 of the next gate offered from the first cycle after
  note("rst_n at beat 300");
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  wait_cube_pointer(300);
  cube_stop = 1'b1;
  fork
    core_reset(CORE_RESET_CYCLES);
    begin
      wait_clk(4);
      cube_wait_release = 1'b1;
      offer_cube(0, cube_lines, 0);
    end
  join
  first_write(CORE_RELEASE_CYCLES, "rst_n at beat 300");
  axi_check(CONTROL, 32'h0, "CONTROL after rst_n");
  axi_check(STATUS, 32'h0, "STATUS after rst_n");
  axi_check(PASSES, 32'h0, "PASSES after rst_n");
  axi_check(THRESHOLD0 + 12'h4, 32'hffff_ffff, "THRESHOLD1 after rst_n");
  axi_check(probe_address, 32'h0, "lane 3 CODE3 after rst_n");
  axi_check(lane_word(0, 4), 32'h0, "lane 0 LOOP_MAX after rst_n");
  if (cube_pointer != 0)
    fail("a cube beat was taken after rst_n before ENABLE was set");
  configure_case();
  set_enable(1'b1);
  finish_case(40000);
  set_enable(1'b0);

  // rst_n alone while an amplitude beat waits
  note("rst_n with an amplitude beat waiting");
  amp_hold = 1'b1;
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  start = cycle;
  while (amp_valid !== 1'b1 && !overdue(start, 20000, "the first amplitude beat"))
    @(posedge clk);
  wait_clk(20);
  // a read offered in the middle of the reset waits for the release, then completes
  cube_stop = 1'b1;
  fork
    core_reset(CORE_RESET_CYCLES);
    begin
      wait_clk(CORE_RESET_CYCLES / 2);
      axi_read_full(PASSES, 0, 1'b0, result);
    end
  join
  cube_stop = 1'b0;
  amp_hold = 1'b0;
  expect_amp(0, 0);
  if (result.status != AXI_DONE || result.resp !== OKAY || result.data !== 32'h0)
    fail($sformatf("read offered during rst_n: %s, data %08x, expected OKAY and 0", axi_status_text(result), result.data));
  else if (result.accept < reset_first_high || result.accept > accept_deadline(reset_first_high, CORE_RELEASE_CYCLES))
    fail($sformatf("read offered during rst_n taken at edge %0d, outside %0d to %0d",
                   result.accept, reset_first_high, accept_deadline(reset_first_high, CORE_RELEASE_CYCLES)));
  wait_clk(200);
  smoke_check(1'b1, "rst_n with a beat waiting");

  // axi_rst_n alone during a read, while the clk domain runs a gate
  note("axi_rst_n during a read");
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  wait_cube_pointer(512);
  wait_clk(300);
  fork
    axi_read_full(STATUS, 3, 1'b0, result);
    begin
      @(posedge axi_clk);
      @(posedge axi_clk);
      axi_reset(AXI_RESET_CYCLES);
      first_read(CONTROL, 32'h1, 1'b1, reset_first_high, 2 * AXI_RELEASE_CYCLES, "axi_rst_n during a read", data);
    end
  join
  axi_check(PASSES, smoke_passes, "PASSES after axi_rst_n");
  finish_case(40000);
  set_enable(1'b0);

  // random start states, then each reset at its minimum length
  for (int kind = 0; kind < 3; kind++)
    random_then_reset(kind);

  // rst_n in each cycle of a write and of a read, the smoke case after each
  measure_transfers(write_cycles, read_cycles);
  for (int offset = 1; offset <= 2 * write_cycles; offset++)
    trial_core(1'b1, offset);
  for (int offset = 1; offset <= 2 * read_cycles; offset++)
    trial_core(1'b0, offset);

  // transfers offered in the first six cycles of rst_n, the smoke case once after them all
  for (int offset = 0; offset > -6; offset--)
    for (int phase = 0; phase < 2; phase++) begin
      trial_core(1'b1, offset, 1'(phase));
      trial_core(1'b0, offset, 1'(phase));
    end
  smoke_check(1'b1, "the transfers offered during rst_n");

  // axi_rst_n in each cycle of a write and of a read, while the smoke case runs through them
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);
  wait_cube_pointer(100);
  for (int offset = 0; offset < write_cycles; offset++)
    trial_axi(1'b1, offset);
  for (int offset = 0; offset < read_cycles; offset++)
    trial_axi(1'b0, offset);
  if (amp_next == amp_end)
    fail("the smoke case ended before the axi_rst_n trials did");
  finish_case(40000);
  set_enable(1'b0);
  smoke_check(1'b0, "the axi_rst_n trials");

  // every ready low from the cycle after the first low sample, the smoke case after the rst_n trials
  entry_core_trial(1'b0);
  entry_core_trial(1'b1);
  smoke_check(1'b1, "rst_n with the stream at full rate");
  entry_axi_trials();
endtask
