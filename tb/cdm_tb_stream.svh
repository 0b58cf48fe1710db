// RESET TRACKING
int     core_age = 0;               // consecutive low samples of rst_n, NBA-updated
bit     monitors_armed = 1'b0;      // set once the first reset has acted

localparam int CORE_QUIET_AGE = 6;  // quiet from the cycle that starts 4 cycles after the first low sample
localparam int AXI_QUIET_AGE = 4;   // the same for 2 axi_clk cycles

// CUBE DRIVER
int  cube_pointer = 0;              // next beat of cube_mem to offer
int  cube_end = 0;                  // beats below this are offered
int  cube_gap_percent = 0;          // chance of an idle cycle before a beat
bit  cube_stop = 1'b0;              // withdraw the offer at once
bit  cube_wait_release = 1'b0;      // offer nothing until rst_n is about to rise
bit  release_next = 1'b0;           // set by the reset task ahead of the last low sample
bit  cube_random = 1'b0;            // random beats and random framing
bit  cube_random_close = 1'b0;      // random beats that finish the current gate, then stop
int  cube_taken = 0;

logic         next_cube_valid = 1'b0;
logic [127:0] next_cube_data = '0;
logic         next_cube_last = 1'b0;
logic [9:0]   next_cube_gate = '0;

// FRAMING, AS THE BLOCK SHOULD SEE IT
int     frame_position = 0;
bit     frame_discard = 1'b0;
int     gates_started = 0;
longint gate_start_cycle [256];
longint gate_end_cycle [256];       // edge of the beat with cube_last that closed a whole gate
longint enable_off_since = 0;       // ENABLE is known to be clear from this edge on

// RESIDUAL SLOTS
int     gates_loaded = 0;           // whole gates taken since the case began
longint gate_loaded_cycle [RUN_LINES];  // edge of each whole gate's last beat
bit     slot_check = 1'b0;          // whole gates map onto the case's gates in order
int     slot_opened = 0;            // boundaries after this many gates have been seen open legally
int     slot_generators = 8;        // the shortest pass until GENERATORS is read
longint slot_margin = NEVER;        // smallest lead of an opening over its bound

// AMPLITUDE CHECKER
int  amp_next = 0;                  // next expected line of amp_mem
int  amp_end = 0;
bit  amp_check = 1'b1;              // compare beats with amp_mem
int  amp_ready_percent = 100;
bit  amp_hold = 1'b0;               // amp_ready low
logic next_amp_ready = 1'b0;

logic [159:0] amp_previous_beat = '0;
logic         amp_previous_valid = 1'b0;
logic         amp_previous_ready = 1'b0;
int           amp_previous_age = 0;

function automatic logic [159:0] amp_port_beat();
  return {5'b0, amp_count, amp_rank, amp_bin, amp_run, amp_gate, amp_last, amp_data};
endfunction

function automatic string amp_text(input logic [159:0] beat);
  return $sformatf("count %0d rank %0d bin %0d run %0d gate %03x last %0d data %032x",
                   beat[154:151], beat[150:148], beat[147:141], beat[140:139], beat[138:129], beat[128], beat[127:0]);
endfunction

function automatic void check_amp_beat(input logic [159:0] beat);
  int group;
  if (!amp_check)
    return;
  if (amp_next >= amp_end) begin
    fail($sformatf("unexpected amplitude beat: %s", amp_text(beat)));
    return;
  end
  if (beat !== amp_mem[amp_next]) begin
    fail($sformatf("amplitude beat %0d of case %s differs", amp_next, case_name));
    fail($sformatf("  got      %s", amp_text(beat)));
    fail($sformatf("  expected %s", amp_text(amp_mem[amp_next])));
  end
  group = amp_group[amp_next];
  if (amp_next == group_first[group])
    group_cycle[group] = cycle;
  amp_cycle[amp_next] = cycle;
  amp_next++;
endfunction

function automatic void track_frame(input logic last);
  if (frame_discard) begin
    if (last)
      frame_discard = 1'b0;
    return;
  end
  if (frame_position == 0 && gates_started < 256) begin
    gate_start_cycle[gates_started] = cycle;
    gates_started++;
  end
  if (frame_position < 511) begin
    if (last)
      frame_position = 0;
    else
      frame_position++;
  end else begin
    if (!last)
      frame_discard = 1'b1;
    else begin
      if (gates_started <= 256)
        gate_end_cycle[gates_started - 1] = cycle;
      if (gates_loaded < RUN_LINES)
        gate_loaded_cycle[gates_loaded] = cycle;
      gates_loaded++;
    end
    frame_position = 0;
  end
endfunction

always @(posedge clk) begin : clk_side
  int  age;
  bit  cube_handshake;
  bit  amp_handshake;
  logic [159:0] beat;

  age = rst_n ? 0 : core_age + 1;
  core_age <= age;

  cube_handshake = cube_valid && cube_ready;
  amp_handshake = amp_valid && amp_ready;
  beat = amp_port_beat();

  // quiet while in reset
  if (age >= CORE_QUIET_AGE) begin
    if (cube_ready !== 1'b0)
      fail($sformatf("cube_ready is %b after %0d low samples of rst_n", cube_ready, age));
    if (amp_valid !== 1'b0)
      fail($sformatf("amp_valid is %b after %0d low samples of rst_n", amp_valid, age));
  end
  if (age == CORE_QUIET_AGE && enable_off_since == NEVER)
    enable_off_since = cycle;

  // ENABLE holds the stream at a gate boundary
  if (monitors_armed && age == 0 && cube_ready === 1'b1 && cycle >= enable_off_since
      && frame_position == 0 && !frame_discard)
    fail("cube_ready is high at a gate boundary while ENABLE is clear");

  // no slot free while the two gates loaded last are both held
  if (age != 0 || cube_random || cube_random_close || !amp_check)
    slot_check = 1'b0;
  if (slot_check && monitors_armed && cube_ready === 1'b1 && frame_position == 0 && !frame_discard
      && gates_loaded >= 2 && gates_loaded > slot_opened)
    check_slot_free();
  if (monitors_armed && age == 0 && $isunknown({cube_ready, amp_valid}))
    fail($sformatf("cube_ready %b amp_valid %b unknown", cube_ready, amp_valid));

  // cube beats
  if (cube_handshake) begin
    cube_taken++;
    if (age == 0)
      track_frame(cube_last);
    if (!cube_random && !cube_random_close)
      cube_pointer++;
  end
  if (age != 0) begin
    frame_position = 0;
    frame_discard = 1'b0;
  end

  // amplitude beats
  if (amp_handshake && monitors_armed)
    check_amp_beat(beat);
  if (monitors_armed && age == 0 && amp_previous_age == 0 && amp_previous_valid && !amp_previous_ready) begin
    if (amp_valid !== 1'b1)
      fail("amp_valid fell before its beat was taken");
    else if (beat !== amp_previous_beat)
      fail($sformatf("amplitude beat changed while waiting: was %s, now %s",
                     amp_text(amp_previous_beat), amp_text(beat)));
  end
  amp_previous_valid = amp_valid;
  amp_previous_ready = amp_ready;
  amp_previous_beat = beat;
  amp_previous_age = age;

  // next cube offer
  if (cube_wait_release && release_next)
    cube_wait_release = 1'b0;
  if (cube_stop || cube_wait_release) begin
    next_cube_valid = 1'b0;
  end else if (cube_random_close && frame_position == 0 && !frame_discard) begin
    // the gate in flight is complete: withdraw any beat still offered and stop
    next_cube_valid = 1'b0;
    cube_random_close = 1'b0;
  end else if (cube_valid && !cube_handshake) begin
    next_cube_valid = 1'b1;
  end else if (cube_random_close) begin
    // finish the gate in flight with filler beats
    next_cube_valid = 1'b1;
    next_cube_data = {$urandom, $urandom, $urandom, $urandom};
    next_cube_gate = 10'($urandom);
    next_cube_last = frame_discard || frame_position == 511;
  end else if (cube_random) begin
    next_cube_valid = $urandom_range(99) >= cube_gap_percent;
    next_cube_data = {$urandom, $urandom, $urandom, $urandom};
    next_cube_gate = 10'($urandom);
    next_cube_last = $urandom_range(199) == 0 || (frame_position == 511 && $urandom_range(7) != 0);
  end else if (cube_pointer < cube_end && $urandom_range(99) >= cube_gap_percent) begin
    next_cube_valid = 1'b1;
    next_cube_data = cube_mem[cube_pointer][127:0];
    next_cube_gate = cube_mem[cube_pointer][137:128];
    next_cube_last = cube_mem[cube_pointer][138];
  end else begin
    // junk on the bus while nothing is offered
    next_cube_valid = 1'b0;
    next_cube_data = {$urandom, $urandom, $urandom, $urandom};
    next_cube_gate = 10'($urandom);
    next_cube_last = 1'($urandom);
  end

  // next amp_ready
  if (amp_hold)
    next_amp_ready = 1'b0;
  else if (amp_ready_percent >= 100)
    next_amp_ready = 1'b1;
  else
    next_amp_ready = $urandom_range(99) < amp_ready_percent;
end

// Inputs change on the falling clk edge and outputs are sampled on the rising one. Verilator commits a
// testbench nonblocking assignment ahead of the design's flops in the same step, so driving on the rising
// edge would race.
always @(negedge clk) begin : clk_drive
  cube_valid <= next_cube_valid;
  cube_data <= next_cube_data;
  cube_last <= next_cube_last;
  cube_gate <= next_cube_gate;
  amp_ready <= next_amp_ready;
end

// STREAM CONTROL
task automatic offer_cube(input int first, input int last, input int gap_percent);
  cube_gap_percent = gap_percent;
  cube_pointer = first;
  cube_end = last;
  cube_stop = 1'b0;
endtask

task automatic expect_amp(input int first, input int last);
  amp_next = first;
  amp_end = last;
  amp_check = 1'b1;
endtask

task automatic stop_cube();
  cube_stop = 1'b1;
  cube_random = 1'b0;
  cube_end = cube_pointer;
  @(posedge clk);
  @(negedge clk);
  cube_stop = 1'b0;
endtask

task automatic wait_cube_taken(input int target);
  longint start;
  start = cycle;
  while ((cube_pointer < target || cube_valid) && !overdue(start, 40000, $sformatf("cube beat %0d", target)))
    @(posedge clk);
endtask

task automatic wait_cube_pointer(input int target);
  longint start;
  start = cycle;
  while (cube_pointer < target && !overdue(start, 40000, $sformatf("cube beat %0d", target)))
    @(posedge clk);
endtask

task automatic wait_amp_taken(input int target);
  longint start;
  start = cycle;
  while (amp_next < target && !overdue(start, 40000, $sformatf("amplitude beat %0d", target)))
    @(posedge clk);
endtask

task automatic clear_frame_tracking();
  frame_position = 0;
  frame_discard = 1'b0;
  gates_started = 0;
  gates_loaded = 0;
  slot_opened = 1;
  slot_check = 1'b1;
endtask
