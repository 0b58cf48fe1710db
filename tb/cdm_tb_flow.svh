// RESETS
localparam int CORE_RESET_CYCLES = 16;      // the specification's minimum lengths
localparam int AXI_RESET_CYCLES = 8;
localparam int CORE_RELEASE_CYCLES = 8;     // from the first high sample until transfers are taken
localparam int AXI_RELEASE_CYCLES = 4;

longint reset_first_low = -1;       // the last reset driven by the bench, as clk edge indices
longint reset_first_high = -1;

// axi_clk rises with the clk edges of even index
function automatic longint next_axi_edge(input longint index);
  return index % 2 == 0 ? index : index + 1;
endfunction

// Latest edge for the handshake of a request waiting since before first_high, when the port must take
// transfers from the cycle that begins cycles edges after first_high. The ready is on axi_clk, so the
// handshake falls on the axi_clk edge that ends that cycle.
function automatic longint accept_deadline(input longint first_high, input int cycles);
  return next_axi_edge(first_high + cycles + 1);
endfunction

// Holds rst_n low for exactly length rising clk edges and returns on the falling edge that releases it.
task automatic core_reset(input int length);
  @(negedge clk);
  rst_n = 1'b0;
  reset_first_low = cycle;
  repeat (length - 1) @(posedge clk);
  @(negedge clk);
  release_next = 1'b1;
  @(posedge clk);
  @(negedge clk);
  rst_n = 1'b1;
  reset_first_high = cycle;
  release_next = 1'b0;
  amp_previous_valid = 1'b0;
endtask

// The same for axi_rst_n, counted in axi_clk edges, starting after an axi_clk edge.
task automatic axi_reset(input int length);
  @(posedge axi_clk);
  @(negedge clk);
  axi_rst_n = 1'b0;
  reset_first_low = next_axi_edge(cycle);
  axi_master_idle();
  repeat (length) @(posedge axi_clk);
  @(negedge clk);
  axi_rst_n = 1'b1;
  reset_first_high = next_axi_edge(cycle);
endtask

// Both together, from one falling edge after an axi_clk edge, each held for its minimum.
task automatic both_resets();
  @(posedge axi_clk);
  @(negedge clk);
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  reset_first_low = cycle;
  axi_master_idle();
  repeat (2 * AXI_RESET_CYCLES - 1) @(posedge clk);
  @(negedge clk);
  release_next = 1'b1;
  @(posedge clk);
  @(negedge clk);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  reset_first_high = cycle;
  release_next = 1'b0;
endtask

// Power-up: both resets at their minimum length from whatever state the simulator starts in.
task automatic power_up();
  rst_n = 1'b0;
  axi_rst_n = 1'b0;
  axi_master_idle();
  cube_stop = 1'b0;
  amp_ready_percent = 100;
  enable_off_since = NEVER;
  reset_first_low = 0;
  repeat (2 * AXI_RESET_CYCLES) @(posedge clk);
  @(negedge clk);
  rst_n = 1'b1;
  axi_rst_n = 1'b1;
  reset_first_high = cycle;
  monitors_armed = 1'b1;
endtask

// CONFIGURATION
task automatic configure_case();
  for (int i = 0; i < config_lines; i++)
    axi_write(config_address(i), config_data(i));
endtask

task automatic set_enable(input bit enable);
  axi_write(CONTROL, {31'h0, enable});
endtask

task automatic read_status(output logic [31:0] status);
  axi_read(STATUS, status);
endtask

task automatic read_generators(output int generators);
  logic [31:0] data;
  axi_read(cancel_word(16), data);
  generators = int'(data);
  if (generators < 4 || generators > 8) begin
    fail($sformatf("GENERATORS reads %0d, outside 4 to 8", generators));
    generators = 4;
  end
  slot_generators = generators;
endtask

// Polls STATUS until BUSY clears.
task automatic wait_not_busy(input longint limit);
  logic [31:0] status;
  longint start;
  start = cycle;
  forever begin
    read_status(status);
    if (!status[0])
      break;
    if (cycle - start > limit) begin
      fail($sformatf("BUSY still set %0d cycles after the wait began", cycle - start));
      break;
    end
    wait_clk(32);
  end
endtask

// Waits for the whole case to pass: beats taken, every expected beat seen, BUSY clear, FRAME_ERROR as the
// case expects. Unexpected beats in the idle time afterwards are flagged by the checker.
task automatic finish_case(input longint limit);
  logic [31:0] status;
  longint start;
  start = cycle;
  while ((cube_pointer < cube_end || cube_valid || amp_next < amp_end) && cycle - start < limit)
    @(posedge clk);
  if (cube_pointer < cube_end || cube_valid)
    fail($sformatf("case %s: only %0d of %0d cube beats taken", case_name, cube_pointer, cube_end));
  if (amp_next < amp_end)
    fail($sformatf("case %s: only %0d of %0d amplitude beats seen", case_name, amp_next, amp_end));
  wait_not_busy(limit);
  wait_clk(64);
  read_status(status);
  if (status[1] !== case_frame_error)
    fail($sformatf("case %s: FRAME_ERROR is %b, expected %b", case_name, status[1], case_frame_error));
endtask

// Loads, configures and runs a whole case from an idle block, and leaves ENABLE clear.
task automatic play_case(input string name, input int gap_percent, input int ready_percent);
  load_case(name);
  configure_case();
  axi_write(STATUS, 32'h2);
  amp_ready_percent = ready_percent;
  expect_amp(0, amp_lines);
  clear_frame_tracking();
  offer_cube(0, cube_lines, gap_percent);
  set_enable(1'b1);
  finish_case(200000);
  set_enable(1'b0);
  amp_ready_percent = 100;
endtask

// LANE COUNTERS
// The four lanes take one broadcast sample stream and run in lockstep, so their counters must agree.
task automatic read_lane_counters(output int loop_max, output int gate_max);
  logic [31:0] data;
  logic [31:0] loop_lane0;
  logic [31:0] gate_lane0;
  loop_max = 0;
  gate_max = 0;
  loop_lane0 = '0;
  gate_lane0 = '0;
  for (int lane = 0; lane < 4; lane++) begin
    axi_read(lane_word(lane, 4), data);
    if (data > 32'hffff)
      fail($sformatf("lane %0d LOOP_MAX %08x wider than 16 bits", lane, data));
    if (int'(data) > loop_max)
      loop_max = int'(data);
    note($sformatf("lane %0d LOOP_MAX %0d", lane, data));
    if (lane == 0)
      loop_lane0 = data;
    else if (data !== loop_lane0)
      fail($sformatf("lane %0d LOOP_MAX %0d differs from lane 0's %0d", lane, data, loop_lane0));
    axi_read(lane_word(lane, 5), data);
    if (data > 32'hffff)
      fail($sformatf("lane %0d GATE_MAX %08x wider than 16 bits", lane, data));
    if (int'(data) > gate_max)
      gate_max = int'(data);
    note($sformatf("lane %0d GATE_MAX %0d", lane, data));
    if (lane == 0)
      gate_lane0 = data;
    else if (data !== gate_lane0)
      fail($sformatf("lane %0d GATE_MAX %0d differs from lane 0's %0d", lane, data, gate_lane0));
  end
endtask

// Interval between the first beats of consecutive runs of one gate, less the pass stream, is the drain
// plus the loop. The drain is 127 to 143 cycles. Only runs that are both followed by a pass are paired,
// because the generators delay the output reads of a run while the next pass streams, and a final run
// sees no such delay.
localparam longint DRAIN_MIN = 127;
localparam longint DRAIN_MAX = 143;
localparam longint PORT_TOLERANCE = 16;
localparam longint GATE_LIMIT = 15200;
localparam longint LOOP_LIMIT = 200;
localparam longint FINAL_LIMIT = 165;

function automatic int ceil_div(input int a, input int b);
  return (a + b - 1) / b;
endfunction

// largest (interval - pass stream) over consecutive runs of one gate, -1 when there is none
function automatic longint port_loop_span(input int generators);
  longint span;
  span = -1;
  for (int g = 1; g + 1 < group_count; g++)
    if (group_gate[g] == group_gate[g - 1] && group_run[g] == group_run[g - 1] + 1
        && group_gate[g + 1] == group_gate[g] && group_run[g + 1] == group_run[g] + 1
        && group_cycle[g] >= 0 && group_cycle[g - 1] >= 0) begin
      longint value;
      value = group_cycle[g] - group_cycle[g - 1] - 2048 * ceil_div(group_targets[g - 1], generators);
      if (value > span)
        span = value;
    end
  return span;
endfunction

task automatic check_loop_consistency(input int loop_max, input int generators);
  longint span;
  span = port_loop_span(generators);
  if (span < 0) begin
    fail("no two runs of one gate, both followed by a pass, to time the loop from the ports");
    return;
  end
  figure("loop_port_cycles", span - DRAIN_MIN);
  if (loop_max > span - DRAIN_MIN + PORT_TOLERANCE || loop_max < span - DRAIN_MAX - PORT_TOLERANCE)
    fail($sformatf("LOOP_MAX %0d does not fit the ports: runs %0d apart beyond their pass stream, so the loop lies in %0d to %0d",
                   loop_max, span, span - DRAIN_MAX, span - DRAIN_MIN));
endtask

// SLOT RELEASE
// The ports do not show when a gate ends and frees its slot, so this is the earliest edge the schedule
// allows: no latency beyond the streams and the 127-step drains, and no gather before the output has
// taken the last beat of the run before. It is NEVER while that beat is still to come.
function automatic longint gate_release_bound(input int last_gate);
  longint ended;
  ended = -1;
  for (int gate = 0; gate <= last_gate; gate++) begin
    longint start;
    longint detect;
    longint gather;
    int line;
    int targets;
    int previous_targets;
    start = gate_loaded_cycle[gate] + 1;
    if (ended > start)
      start = ended;
    previous_targets = 0;
    line = gate_first_line[gate];
    for (int run = 0; run < gate_run_count[gate]; run++) begin
      targets = int'(runs_mem[line + run][3:0]);
      detect = start + 2047 * (run == 0 ? 1 : ceil_div(previous_targets, slot_generators)) + DRAIN_MIN;
      if (targets == 0) begin
        ended = detect;
        break;
      end
      gather = detect;
      if (run_group[line + run] > 0) begin
        int previous_beat;
        previous_beat = group_first[run_group[line + run]] - 1;
        if (amp_next <= previous_beat)
          return NEVER;
        if (amp_cycle[previous_beat] + 1 > gather)
          gather = amp_cycle[previous_beat] + 1;
      end
      if (run == gate_run_count[gate] - 1) begin
        ended = gather + targets - 1;
        break;
      end
      start = gather;
      previous_targets = targets;
    end
  end
  return ended;
endfunction

// cube_ready is high at a boundary after gates_loaded whole gates: the last but one must have ended.
function automatic void check_slot_free();
  longint bound;
  int held;
  held = gates_loaded - 2;
  if (gates_loaded > case_gates) begin
    slot_check = 1'b0;
    return;
  end
  bound = gate_release_bound(held);
  if (bound == NEVER) begin
    fail($sformatf("cube_ready is high at a gate boundary while case gates %0d and %0d hold both slots, gate %0d cannot end before more output beats are taken",
                   held, held + 1, held));
  end else if (cycle <= bound) begin
    fail($sformatf("cube_ready is high at a gate boundary while case gates %0d and %0d hold both slots, gate %0d cannot end before edge %0d",
                   held, held + 1, held, bound));
  end else begin
    note($sformatf("the boundary after case gate %0d opens %0d cycles after the earliest end of gate %0d",
                   held + 1, cycle - bound, held));
    if (cycle - bound < slot_margin)
      slot_margin = cycle - bound;
  end
  slot_opened = gates_loaded;
endfunction
