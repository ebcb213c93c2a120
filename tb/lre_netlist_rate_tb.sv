// ------------------------------------------------------------------
// lre_netlist_rate_tb.sv: top-level testbench with clock mux probes
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_netlist_rate_tb;

  import lre_tb_pkg::*;

  lre_tb u_bench ();

  // ==================================================================
  // Clock mux pins of the netlist
  // ==================================================================

  // The cell instances keep the names of the RTL hierarchy, so the
  // probes hold for every layout of the engine
  wire pll_mux_out  = u_bench.dut.\u_clk_mux.u_pll_or.u_cell .Y;
  wire core_mux_out = u_bench.dut.\u_clk_mux.u_core_test_mux.u_mux .Y;
  wire open_a       = u_bench.dut.\u_clk_mux.u_gate_a.u_cell .enable_latch;
  wire open_b       = u_bench.dut.\u_clk_mux.u_gate_b.u_cell .enable_latch;

  // ==================================================================
  // Checks
  // ==================================================================

  logic armed = 1'b0;

  initial begin
    @(negedge u_bench.core_rst_n);
    @(posedge u_bench.core_rst_n);
    armed = 1'b1;
  end

  lre_tb_clock_check #(.NAME("PLL mux output")) u_pll_mux_phase (
    .clk       (pll_mux_out),
    .clk_rst_n (u_bench.clk_rst_n),
    .test_mode (u_bench.test_mode)
  );

  lre_tb_clock_check #(.NAME("core mux output")) u_core_mux_phase (
    .clk       (core_mux_out),
    .clk_rst_n (u_bench.clk_rst_n),
    .test_mode (u_bench.test_mode)
  );

  lre_tb_handover_check u_handover (
    .armed     (armed),
    .clk_rst_n (u_bench.clk_rst_n),
    .test_mode (u_bench.test_mode),
    .rate_sel  (u_bench.rate_sel),
    .open_a    (open_a),
    .open_b    (open_b),
    .clk_mux   (core_mux_out),
    .clk_out   (u_bench.core_clk_out)
  );

  final begin
    $display("RATE %0d switches, %0d reversals within a hand-over, longest hand-over %0.1f ps, longest stop %0.1f ps",
             u_handover.switches, u_handover.reversals, u_handover.longest_handover * 1000.0,
             u_handover.longest_stop * 1000.0);
    $display("RATE shortest judged phase %0.1f ps at the PLL mux, %0.1f ps at the core mux, %0.1f ps at core_clk_out",
             u_pll_mux_phase.shortest * 1000.0, u_core_mux_phase.shortest * 1000.0, u_bench.u_clock.shortest * 1000.0);
    $display("RATE core mux shortest high %0.1f ps, low %0.1f ps; core_clk_out shortest high %0.1f ps, low %0.1f ps",
             u_handover.mux_high * 1000.0, u_handover.mux_low * 1000.0, u_handover.out_high * 1000.0,
             u_handover.out_low * 1000.0);
  end

endmodule
