// VERDICT
string  test_name = "";
int     errors = 0;
bit     finishing = 1'b0;
longint cycle = 0;                  // clk rising edges so far; at an edge it is that edge's index
longint watchdog_cycles = 200000;

localparam int ERROR_PRINT_LIMIT = 40;
localparam int ERROR_STOP_LIMIT = 400;
localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

always @(posedge clk)
  cycle <= cycle + 1;

function automatic void fail(string message);
  if (finishing)
    return;
  errors++;
  if (errors <= ERROR_PRINT_LIMIT)
    $display("ERROR cycle %0d: %s", cycle, message);
  if (errors == ERROR_PRINT_LIMIT)
    $display("ERROR further errors are counted, not printed");
endfunction

function automatic void note(string message);
  if (!finishing)
    $display("cycle %0d: %s", cycle, message);
endfunction

function automatic void figure(string name, longint value);
  if (!finishing)
    $display("FIGURE %s %0d", name, value);
endfunction

task automatic finish_run();
  $display("FIGURE cycles %0d", cycle);
  if (errors == 0) begin
    finishing = 1'b1;
    $display("BENCH PASS");
  end else begin
    $display("%0d errors", errors);
    finishing = 1'b1;
    $display("BENCH FAIL");
  end
  $finish;
endtask

// WATCHDOG
always @(posedge clk) begin
  if (!finishing && cycle >= watchdog_cycles) begin
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, cycle));
    finish_run();
  end
  if (!finishing && errors >= ERROR_STOP_LIMIT) begin
    $display("ERROR stopping after %0d errors", errors);
    finish_run();
  end
end

// for wait loops: fails once the wait has lasted longer than limit
function automatic bit overdue(input longint start, input longint limit, input string what);
  if (cycle - start <= limit)
    return 1'b0;
  fail($sformatf("waited %0d cycles for %s", cycle - start, what));
  return 1'b1;
endfunction

task automatic wait_clk(input int count);
  repeat (count) @(posedge clk);
endtask
