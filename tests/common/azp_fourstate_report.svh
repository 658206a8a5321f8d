// ============================================================================
// azp_fourstate_report.svh : errors, watchdog and verdict of four-state runs
// ============================================================================

localparam real WATCHDOG_US = 900.0;

int     error_count = 0;
longint cycle       = 0;

always @(posedge clk) begin
  cycle <= cycle + 1;
end

initial begin
  #(WATCHDOG_US * 1000.0);
  fatal($sformatf("watchdog: run exceeded %0.0f us", WATCHDOG_US));
end

function automatic void fail(input string message);
  error_count = error_count + 1;
  $display("FOURSTATE FAIL at %0.1f ns: %s", $realtime, message);
endfunction

function automatic void fatal(input string message);
  fail(message);
  $display("FOURSTATE FAIL run stopped with %0d errors", error_count);
  $finish;
endfunction

function automatic void note(input string message);
  $display("note at %0.1f ns: %s", $realtime, message);
  $fflush();
endfunction

// The bench prints its own figures first
task automatic finish_run();
  $display("FIGURE simulated_us %0.1f", $realtime / 1000.0);
  if (error_count == 0) begin
    $display("FOURSTATE PASS");
  end else begin
    $display("FOURSTATE FAIL %0d errors", error_count);
  end
  $finish;
endtask
