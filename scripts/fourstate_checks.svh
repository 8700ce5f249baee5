// included in the four-state benches after CONTROLS, names and the unknown_data function

logic [CONTROLS-1:0] controls;
string       phase_name = "";
int          edges = 0;
int          unknowns = 0;
int          data_unknowns = 0;
int          reported = 0;
real         start;
int          failures = 0;

// control outputs, checked at every clock edge
task automatic check_edge(input string clock);
  string message;
  if (phase_name == "")
    return;
  edges++;
  for (int i = 0; i < CONTROLS; i++) begin
    if (controls[i] !== 1'b0 && controls[i] !== 1'b1) begin
      unknowns++;
      if (reported < 8)
        $display("  %s is %b at %0.3f ns (%s edge, %s)", names[i], controls[i], $realtime,
                 clock, phase_name);
      reported++;
    end
  end
  message = unknown_data();
  if (message != "") begin
    data_unknowns++;
    if (reported < 8)
      $display("  %s at %0.3f ns (%s edge, %s)", message, $realtime, clock, phase_name);
    reported++;
  end
endtask

// The outputs must be unknown before the first reset, or the later phases prove nothing.
task automatic check_start();
  int unknown_at_start = 0;
  for (int i = 0; i < CONTROLS; i++)
    if (controls[i] !== 1'b0 && controls[i] !== 1'b1) unknown_at_start++;
  if (unknown_at_start > 0)
    $display("PASS start: %0d of %0d control outputs unknown at %0.1f ns", unknown_at_start,
             CONTROLS, $realtime);
  else begin
    $display("FAIL start: no control output unknown at %0.1f ns", $realtime);
    failures++;
  end
endtask

task automatic begin_phase(input string name);
  start = $realtime;
  edges = 0;
  unknowns = 0;
  data_unknowns = 0;
  reported = 0;
  phase_name = name;
endtask
