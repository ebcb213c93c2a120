// ------------------------------------------------------------------
// lre_tb_handover_check.sv: clock mux hand-over monitor
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_tb_handover_check
  import lre_tb_pkg::*;
(
  input  logic armed,
  input  logic clk_rst_n,
  input  logic test_mode,
  input  logic rate_sel,
  input  logic open_a,
  input  logic open_b,
  input  logic clk_mux,
  input  logic clk_out
);

  // The core clock returns within 10 ns of a switch
  realtime stop_limit_ns = 10.0;

  int      switches;
  int      reversals;
  bit      handover_open;
  realtime switch_time;
  realtime longest_handover;
  realtime last_edge;
  realtime longest_stop;

  // Shortest phases seen, for the summary only
  realtime last_mux_edge;
  realtime mux_high;
  realtime mux_low;
  realtime out_high;
  realtime out_low;
  realtime test_mode_change;

  initial begin
    switches = 0;
    reversals = 0;
    handover_open = 1'b0;
    switch_time = 0.0;
    longest_handover = 0.0;
    last_edge = 0.0;
    longest_stop = 0.0;
    last_mux_edge = 0.0;
    mux_high = 1.0e9;
    mux_low = 1.0e9;
    out_high = 1.0e9;
    out_low = 1.0e9;
    test_mode_change = 0.0;
  end

  // ==================================================================
  // Clock edges
  // ==================================================================

  // Phases that a change of test mode touches are not recorded
  always @(test_mode) test_mode_change = $realtime;

  always @(clk_mux) begin
    if (armed && clk_mux !== 1'b0 && clk_mux !== 1'b1) fail("clock mux output unknown");
    if (armed && !test_mode && test_mode_change < last_mux_edge) begin
      if (clk_mux === 1'b1 && $realtime - last_mux_edge < mux_low) mux_low = $realtime - last_mux_edge;
      if (clk_mux === 1'b0 && $realtime - last_mux_edge < mux_high) mux_high = $realtime - last_mux_edge;
    end
    last_mux_edge = $realtime;
  end

  always @(clk_out) begin
    if (armed && clk_out !== 1'b0 && clk_out !== 1'b1) fail("core_clk_out unknown");
    if (armed && !test_mode && test_mode_change < last_edge) begin
      if (clk_out === 1'b1 && $realtime - last_edge < out_low) out_low = $realtime - last_edge;
      if (clk_out === 1'b0 && $realtime - last_edge < out_high) out_high = $realtime - last_edge;
      if ($realtime - last_edge > longest_stop) longest_stop = $realtime - last_edge;
    end
    last_edge = $realtime;
  end

  initial begin
    forever begin
      #1.0;
      if (armed && $realtime - last_edge > stop_limit_ns) begin
        fail($sformatf("core_clk_out stopped for more than %0.1f ns", stop_limit_ns));
        last_edge = $realtime;
      end
    end
  end

  // ==================================================================
  // Gates and hand-over
  // ==================================================================

  // A switch counts as a reversal when the gates have not yet settled
  // for the previous selection
  always @(rate_sel) begin
    if (armed && (rate_sel === 1'b0 || rate_sel === 1'b1)) begin
      if (rate_sel ? (open_a !== 1'b1 || open_b !== 1'b0) : (open_b !== 1'b1 || open_a !== 1'b0)) reversals++;
      switches++;
      switch_time = $realtime;
      handover_open = 1'b1;
    end
  end

  // A clock mux reset leaves PLL A with the token, so a hand-over to B follows
  always @(posedge clk_rst_n) begin
    handover_open = rate_sel === 1'b1;
    switch_time = $realtime;
  end

  always @(open_a or open_b) begin
    if (armed && open_a === 1'b1 && open_b === 1'b1) fail("both clock gates open");
    if (handover_open && (rate_sel ? open_b : open_a) === 1'b1) begin
      handover_open = 1'b0;
      if ($realtime - switch_time > longest_handover) longest_handover = $realtime - switch_time;
    end
  end

endmodule
