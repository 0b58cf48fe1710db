// WORKLOAD
task automatic run_workload();
  int generators;
  int loop_max;
  int gate_max;
  longint widest;
  logic [31:0] data;

  watchdog_cycles = 120000;
  power_up();
  read_generators(generators);
  figure("generators", generators);
  play_case("workload", 0, 100);

  read_lane_counters(loop_max, gate_max);
  figure("gate_cycles", gate_max);
  figure("loop_cycles", loop_max);
  if (gate_max > GATE_LIMIT)
    fail($sformatf("gate period %0d cycles, over the specification's %0d", gate_max, GATE_LIMIT));
  if (loop_max > LOOP_LIMIT)
    fail($sformatf("loop latency %0d cycles, over the specification's %0d", loop_max, LOOP_LIMIT));
  if (gate_max == 0)
    fail("GATE_MAX reads 0 after consecutive gates");
  if (loop_max == 0)
    fail("LOOP_MAX reads 0 after cancellation passes");

  // the same from the ports
  widest = check_gate_consistency(gate_max);
  figure("gate_port_cycles", widest);
  check_loop_consistency(loop_max, generators);
  if (gates_started >= 3)
    figure("slot_cycles", gate_start_cycle[2] - gate_start_cycle[0]);

  // counters clear on write
  for (int lane = 0; lane < 4; lane++) begin
    axi_write(lane_word(lane, 4), 32'hffff_ffff);
    axi_write(lane_word(lane, 5), 32'h0000_1234);
    axi_check(lane_word(lane, 4), 32'h0, "LOOP_MAX after a write");
    axi_check(lane_word(lane, 5), 32'h0, "GATE_MAX after a write");
  end

  // The partitions' own sign-off plays this run alone, so it ends with a gate that the worst case
  // lacks: a pass of three targets, a bin on the threshold and sparse output reads during passes,
  // which meet single generator reads of the amplitude store.
  play_case("boundary", 0, 20);
endtask

// Every interval between the first amplitude beats of consecutive gates is a gate period at the lane
// inputs, give or take the output's own latency, so none may exceed GATE_MAX and the widest must match it.
function automatic longint check_gate_consistency(input int gate_max);
  longint widest;
  int previous;
  widest = -1;
  previous = -1;
  for (int g = 0; g < group_count; g++) begin
    if (group_run[g] != 0 || group_cycle[g] < 0)
      continue;
    if (previous >= 0) begin
      longint interval;
      interval = group_cycle[g] - group_cycle[previous];
      if (interval > widest)
        widest = interval;
      if (interval > gate_max + PORT_TOLERANCE)
        fail($sformatf("gates %03x and %03x leave %0d cycles apart, more than GATE_MAX %0d",
                       group_gate[previous], group_gate[g], interval, gate_max));
    end
    previous = g;
  end
  if (widest >= 0 && widest < gate_max - PORT_TOLERANCE)
    fail($sformatf("GATE_MAX %0d exceeds every gate interval seen at the output (widest %0d)", gate_max, widest));
  return widest;
endfunction

// PASS TIME AGAINST K
task automatic run_targets_k();
  int generators;
  int loop_max;
  int gate_max;

  watchdog_cycles = 90000;
  power_up();
  read_generators(generators);
  play_case("targets_k", 0, 100);
  read_lane_counters(loop_max, gate_max);

  for (int g = 0; g < group_count; g++) begin
    int next;
    int targets;
    longint pass;
    if (group_run[g] != 0)
      continue;
    targets = group_targets[g];
    next = find_group(group_gate[g], 1);
    if (next < 0 || group_cycle[g] < 0 || group_cycle[next] < 0) begin
      fail($sformatf("gate %03x: no run 1 output to time the pass", group_gate[g]));
      continue;
    end
    pass = group_cycle[next] - group_cycle[g];
    figure($sformatf("pass_cycles_k%0d", targets), pass);
    if (pass > 2048 * ceil_div(targets, generators) + DRAIN_MAX + LOOP_LIMIT + PORT_TOLERANCE)
      fail($sformatf("pass with K = %0d takes %0d cycles, more than %0d x 2048 + drain %0d + loop %0d",
                     targets, pass, ceil_div(targets, generators), DRAIN_MAX, LOOP_LIMIT));
  end
  figure("loop_cycles_targets_k", loop_max);
  if (loop_max > LOOP_LIMIT)
    fail($sformatf("loop latency %0d cycles, over the specification's %0d", loop_max, LOOP_LIMIT));
endtask

// RUNS WITHOUT TARGETS
task automatic run_zero();
  int generators;
  int first;
  int second;
  longint latency;
  longint span;
  longint bound;

  watchdog_cycles = 60000;
  power_up();
  read_generators(generators);

  // a lone gate gives the latency from its last beat to its first amplitude beat
  play_case("smoke", 0, 100);
  latency = group_cycle[0] - gate_end_cycle[0];

  play_case("zero", 0, 100);

  // 300 finds nothing in run 0, so 301 starts once run 0 of 300 is detected
  first = find_group('h301, 0);
  if (gates_started < 3 || first < 0) begin
    fail("zero: gates or runs missing for the timing checks");
    return;
  end
  span = group_cycle[first] - gate_end_cycle[0] - latency;
  bound = 2048 + FINAL_LIMIT + PORT_TOLERANCE;
  figure("zero_run0_gate_cycles", span);
  if (span > bound)
    fail($sformatf("gate 300 without targets took %0d cycles, more than run 0 plus the final %0d", span, FINAL_LIMIT));

  // 301 finds nothing in run 1, so 302 starts once run 1 of 301 is detected
  second = find_group('h302, 0);
  if (second < 0) begin
    fail("zero: no run 0 output of gate 302 to time gate 301");
  end else begin
    span = group_cycle[second] - group_cycle[first];
    bound = 2048 + 2048 * ceil_div(group_targets[first], generators) + DRAIN_MAX + LOOP_LIMIT + FINAL_LIMIT + PORT_TOLERANCE;
    figure("zero_gate_cycles", span);
    if (span > bound)
      fail($sformatf("gate 301 ended by a run without targets took %0d cycles, more than %0d", span, bound));
  end
endtask

// random gaps on both streams, since these cases give no timing figures
task automatic run_plain(input string name);
  int generators;
  watchdog_cycles = 60000;
  power_up();
  read_generators(generators);
  play_case(name, 20, 80);
endtask

// BACKPRESSURE
task automatic run_backpressure();
  longint start;
  logic [31:0] status;
  logic [31:0] passes;
  logic [31:0] code;
  int stall_beat;
  int held_at;
  int final_run;
  int next_gate;
  longint gap;
  int generators;

  watchdog_cycles = 150000;
  power_up();
  read_generators(generators);
  load_case("workload");
  configure_case();
  amp_ready_percent = 70;
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, 0);
  set_enable(1'b1);

  // stall in the middle of the third target of the first run
  stall_beat = 2 * 16 + 8;
  wait_amp_taken(stall_beat);
  amp_hold = 1'b1;
  start = cycle;
  wait_clk(2);
  held_at = amp_next;
  note($sformatf("amp_ready held low from amplitude beat %0d", held_at));

  // the block stays busy and refuses configuration, but takes CONTROL and STATUS
  wait_clk(100);
  read_status(status);
  if (!status[0])
    fail("BUSY clear while amplitude beats wait");
  axi_read(PASSES, passes);
  axi_read(lane_word(1, 0), code);
  set_enable(1'b0);
  axi_write_refused(PASSES, ~passes);
  axi_write_refused(lane_word(1, 0), ~code);
  axi_write(STATUS, 32'h0);
  axi_check(PASSES, passes, "PASSES after a refused write");
  axi_check(lane_word(1, 0), code, "lane 1 CODE0 after a refused write");
  read_status(status);
  if (!status[0])
    fail("BUSY clear with ENABLE clear while amplitude beats wait");
  set_enable(1'b1);

  while (cycle - start < 5000)
    @(posedge clk);
  if (amp_next != held_at)
    fail($sformatf("beats taken while amp_ready was low: %0d to %0d", held_at, amp_next));
  amp_hold = 1'b0;
  note("amp_ready released");

  // A stall in the final run of gate 0 holds the gather of gate 1, but not its run 0, so gate 1 follows
  // the released beats at once instead of a run later.
  final_run = find_group(group_gate[0], 3);
  next_gate = final_run + 1;
  if (final_run < 0 || next_gate >= group_count || group_run[next_gate] != 0) begin
    fail("backpressure: the workload case has no final run followed by a gate");
  end else begin
    stall_beat = group_first[final_run] + 4;
    wait_amp_taken(stall_beat);
    amp_hold = 1'b1;
    start = cycle;
    wait_clk(2);
    held_at = amp_next;
    note($sformatf("amp_ready held low from amplitude beat %0d, in the final run of gate %03x", held_at, group_gate[0]));
    while (cycle - start < 3000)
      @(posedge clk);
    if (amp_next != held_at)
      fail($sformatf("beats taken while amp_ready was low: %0d to %0d", held_at, amp_next));
    amp_hold = 1'b0;
    wait_amp_taken(group_first[next_gate] + 1);
    gap = group_cycle[next_gate] - amp_cycle[group_first[next_gate] - 1];
    figure("stalled_gate_gap_cycles", gap);
    if (gap >= 2048)
      fail($sformatf("gate %03x followed the stalled gate after %0d cycles, so its run 0 waited for the output",
                     group_gate[next_gate], gap));
  end

  finish_case(200000);
  set_enable(1'b0);
endtask

// STALLS AND FRAMING
task automatic run_stalls_framing();
  logic [31:0] status;

  watchdog_cycles = 80000;
  power_up();
  play_case("smoke", 50, 60);
  play_case("framing", 30, 100);

  // FRAME_ERROR is sticky and cleared by writing 1
  axi_check(STATUS, 32'h2, "STATUS after the framing case");
  axi_write(STATUS, 32'h1);
  axi_check(STATUS, 32'h2, "STATUS after writing 0 to FRAME_ERROR");
  axi_write(STATUS, 32'h2);
  axi_check(STATUS, 32'h0, "STATUS after writing 1 to FRAME_ERROR");
endtask
