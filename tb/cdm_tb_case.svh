// CASE FILES
localparam int CONFIG_LINES = 128;
localparam int CUBE_LINES = 8192;
localparam int AMP_LINES = 8192;
localparam int RUN_LINES = 128;

logic [47:0]  config_mem [CONFIG_LINES];
logic [139:0] cube_mem [CUBE_LINES];
logic [159:0] amp_mem [AMP_LINES];
logic [31:0]  runs_mem [RUN_LINES];
logic [31:0]  sizes_mem [4];

string case_name = "";
int    config_lines = 0;
int    cube_lines = 0;
int    amp_lines = 0;
int    run_lines = 0;
bit    case_frame_error = 1'b0;

// runs of the expected output, one group of 16K beats each
int   amp_group [AMP_LINES];
int   group_count = 0;
int   group_first [RUN_LINES];
int   group_targets [RUN_LINES];
int   group_run [RUN_LINES];
int   group_gate [RUN_LINES];
longint group_cycle [RUN_LINES];    // clk edge of the group's first beat
longint amp_cycle [AMP_LINES];      // clk edge of each beat

// gates of the case in the order of runs.hex
int   case_gates = 0;
int   gate_first_line [RUN_LINES];  // line of the gate's run 0
int   gate_run_count [RUN_LINES];
int   run_group [RUN_LINES];        // output group of each run line, -1 for a run without targets

function automatic bit file_exists(string path);
  int handle;
  handle = $fopen(path, "r");
  if (handle == 0)
    return 1'b0;
  $fclose(handle);
  return 1'b1;
endfunction

function automatic bit case_file_present(string path);
  if (!file_exists(path)) begin
    fail($sformatf("case file %s is missing", path));
    return 1'b0;
  end
  return 1'b1;
endfunction

// The sentinel lines tell a short or long file from its sizes.hex count.
task automatic load_case(input string name);
  string folder;
  bit ok;
  int group;
  folder = {"tests/cases/", name, "/"};
  case_name = name;
  ok = 1'b1;
  foreach (sizes_mem[i]) sizes_mem[i] = '1;
  foreach (config_mem[i]) config_mem[i] = '1;
  foreach (cube_mem[i]) cube_mem[i] = '1;
  foreach (amp_mem[i]) amp_mem[i] = '1;
  foreach (runs_mem[i]) runs_mem[i] = '1;

  ok &= case_file_present({folder, "sizes.hex"});
  ok &= case_file_present({folder, "config.hex"});
  ok &= case_file_present({folder, "cube.hex"});
  ok &= case_file_present({folder, "amp.hex"});
  ok &= case_file_present({folder, "runs.hex"});
  if (!ok) begin
    fail($sformatf("case %s cannot be read", name));
    finish_run();
  end

  $readmemh({folder, "sizes.hex"}, sizes_mem);
  config_lines = int'(sizes_mem[0]);
  cube_lines = int'(sizes_mem[1]);
  amp_lines = int'(sizes_mem[2]);
  case_frame_error = sizes_mem[3][0];
  if (sizes_mem[3] === '1 || config_lines > CONFIG_LINES || cube_lines > CUBE_LINES || amp_lines > AMP_LINES
      || config_lines < 0 || cube_lines < 0 || amp_lines < 0) begin
    fail($sformatf("case %s: sizes.hex is short or out of range", name));
    finish_run();
  end

  if (config_lines > 0)
    $readmemh({folder, "config.hex"}, config_mem);
  if (cube_lines > 0)
    $readmemh({folder, "cube.hex"}, cube_mem);
  if (amp_lines > 0)
    $readmemh({folder, "amp.hex"}, amp_mem);
  $readmemh({folder, "runs.hex"}, runs_mem);

  // line counts against sizes.hex
  for (int i = 0; i < config_lines; i++)
    if (config_mem[i][47:44] != 4'h0)
      ok = 1'b0;
  if (config_lines < CONFIG_LINES && config_mem[config_lines][47:44] != 4'hf)
    ok = 1'b0;
  for (int i = 0; i < cube_lines; i++)
    if (cube_mem[i][139])
      ok = 1'b0;
  if (cube_lines < CUBE_LINES && !cube_mem[cube_lines][139])
    ok = 1'b0;
  for (int i = 0; i < amp_lines; i++)
    if (amp_mem[i][159:155] != 5'h0)
      ok = 1'b0;
  if (amp_lines < AMP_LINES && amp_mem[amp_lines][159:155] != 5'h1f)
    ok = 1'b0;
  run_lines = 0;
  while (run_lines < RUN_LINES && runs_mem[run_lines][31:26] == 6'h0)
    run_lines++;
  if (!ok) begin
    fail($sformatf("case %s: line counts differ from sizes.hex", name));
    finish_run();
  end

  // output groups
  group_count = 0;
  for (int i = 0; i < amp_lines; i++) begin
    if (i == 0 || amp_mem[i][140:129] != amp_mem[i - 1][140:129] || amp_mem[i][150:148] < amp_mem[i - 1][150:148]) begin
      group_first[group_count] = i;
      group_targets[group_count] = int'(amp_mem[i][154:151]);
      group_run[group_count] = int'(amp_mem[i][140:139]);
      group_gate[group_count] = int'(amp_mem[i][138:129]);
      group_cycle[group_count] = -1;
      group_count++;
    end
    amp_group[i] = group_count - 1;
  end

  // Runs with targets are the output groups in order, and run 0 starts a gate.
  case_gates = 0;
  group = 0;
  for (int i = 0; i < run_lines; i++) begin
    int run;
    int targets;
    run = int'(runs_mem[i][9:8]);
    targets = int'(runs_mem[i][3:0]);
    if (run == 0) begin
      gate_first_line[case_gates] = i;
      gate_run_count[case_gates] = 0;
      case_gates++;
    end
    if (case_gates == 0 || run != gate_run_count[case_gates - 1])
      ok = 1'b0;
    else
      gate_run_count[case_gates - 1]++;
    run_group[i] = -1;
    if (targets != 0) begin
      if (group >= group_count || group_gate[group] != int'(runs_mem[i][25:16]) || group_run[group] != run
          || group_targets[group] != targets)
        ok = 1'b0;
      run_group[i] = group;
      group++;
    end
  end
  if (group != group_count)
    ok = 1'b0;
  if (!ok) begin
    fail($sformatf("case %s: runs.hex does not match the runs of amp.hex", name));
    finish_run();
  end

  $display("case %s: %0d writes, %0d cube beats, %0d amplitude beats in %0d runs with targets, %0d runs, frame error %0d",
           name, config_lines, cube_lines, amp_lines, group_count, run_lines, case_frame_error);
endtask

function automatic logic [11:0] config_address(input int line);
  return config_mem[line][43:32];
endfunction

function automatic logic [31:0] config_data(input int line);
  return config_mem[line][31:0];
endfunction

// first output group of a gate's run, -1 when the run sent nothing
function automatic int find_group(input int gate, input int run);
  for (int g = 0; g < group_count; g++)
    if (group_gate[g] == gate && group_run[g] == run)
      return g;
  return -1;
endfunction

// amplitude beats of the case before the first beat of a gate
function automatic int beats_before_gate(input int gate);
  for (int i = 0; i < amp_lines; i++)
    if (int'(amp_mem[i][138:129]) == gate)
      return i;
  return amp_lines;
endfunction
