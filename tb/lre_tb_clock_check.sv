// ------------------------------------------------------------------
// lre_tb_clock_check.sv: forwarded core clock phase monitor
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_clock_check
  import lre_tb_pkg::*;
#(
  parameter string NAME = "core_clk_out"
) (
  input  logic clk,
  input  logic clk_rst_n,
  input  logic test_mode
);

  // Half the full-rate period, checked at 0.1 ps
  realtime min_phase_ns = 0.4166;

  realtime last_edge;
  realtime last_period;
  realtime last_rise;
  realtime shortest;
  longint  edges;

  // Phase waiting to be judged
  bit      pending;
  bit      pending_high;
  bit      pending_quiet;
  realtime pending_start;
  realtime pending_end;

  // A phase that a clock mux reset or a change of test mode touches is not judged
  realtime disturbed;

  initial begin
    pending = 1'b0;
    shortest = 1.0e9;
    disturbed = 0.0;
  end

  always @(posedge clk_rst_n or negedge clk_rst_n or posedge test_mode or negedge test_mode) disturbed = $realtime;

  // Each phase is judged one edge late, once every disturbance at its end is known
  always @(posedge clk or negedge clk) begin
    realtime phase;
    if (pending && pending_quiet && disturbed < pending_start) begin
      phase = pending_end - pending_start;
      if (phase < shortest) shortest = phase;
      if (phase < min_phase_ns) begin
        fail($sformatf("%s %s phase of %0.1f ps from %0.3f ns", NAME, pending_high ? "high" : "low", phase * 1000.0,
                       pending_start));
      end
    end
    pending = edges > 0;
    pending_high = !clk;
    pending_quiet = clk_rst_n && !test_mode;
    pending_start = last_edge;
    pending_end = $realtime;
    if (clk) begin
      last_period = $realtime - last_rise;
      last_rise = $realtime;
    end
    last_edge = $realtime;
    edges++;
  end

endmodule
