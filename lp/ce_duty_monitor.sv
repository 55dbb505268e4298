// Macro enable duty

`timescale 1ns/1ps

// Bound into each macro model. It keeps the times of the bench clock's rising
// edges, of those where ce_in is high or has changed since the edge before,
// and of the rising edges at the macro's own clock pin. Once the run ends it
// counts each in the bench's busy window, which is known only then.
module ctu_ce_duty_monitor #(
  parameter string KIND = ""
) (
  input logic clk,
  input logic ce_in
);

  realtime ce_times [$];
  realtime change_times [$];
  realtime pin_times [$];
  realtime cycle_times [$];
  logic ce_before = 1'b0;

  // sample ce_in at the bench clock, before the edge's register updates
  always @(posedge ctu_tb.clk) begin
    cycle_times.push_back($realtime);
    if (ce_in === 1'b1) ce_times.push_back($realtime);
    if (ce_in !== ce_before) change_times.push_back($realtime);
    ce_before = ce_in;
  end

  always @(posedge clk) pin_times.push_back($realtime);

  function automatic int in_window(ref realtime times [$], input realtime from, input realtime to);
    int count = 0;
    foreach (times[i]) if (times[i] > from && times[i] <= to) count++;
    return count;
  endfunction

  // report the macro's own path, without this monitor's name
  final begin
    string path;
    realtime from;
    realtime to;
    path = $sformatf("%m");
    path = path.substr(0, path.len() - 1 - 10);
    from = ctu_tb.busy_start_ns;
    to = ctu_tb.busy_end_ns;
    $display("CE_DUTY %s %s %0d %0d %0d %0d %0d %0d", path, KIND, in_window(ce_times, from, to),
             in_window(change_times, from, to), in_window(pin_times, from, to), in_window(cycle_times, from, to),
             longint'(from), longint'(to));
  end

endmodule

bind fakeram_256x128 ctu_ce_duty_monitor #(.KIND("fakeram_256x128")) u_ce_duty (.clk(clk), .ce_in(ce_in));
bind fakeram7_256x32 ctu_ce_duty_monitor #(.KIND("fakeram7_256x32")) u_ce_duty (.clk(clk), .ce_in(ce_in));
