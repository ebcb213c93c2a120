// ------------------------------------------------------------------
// lre_clk_mux_tb.sv: rate-switching testbench of the clock mux
// ------------------------------------------------------------------

`timescale 1ps/100fs

// Random delays are never zero
/* verilator lint_off ZERODLY */

module lre_clk_mux_tb;

  // ==================================================================
  // Settings
  // ==================================================================

  localparam realtime HALF_HCLK       = 1250.0;
  localparam realtime HALF_SCAN       = 5000.0;
  localparam int      SWITCHES        = 300;
  localparam realtime RESET_LENGTH    = 40000.0;
  localparam realtime WATCHDOG        = 20000.0;

  // Half the full-rate period is 416.65 ps. On the 0.1 ps grid PLL A
  // itself has a 416.6 ps low phase, so the limit is held at 416.6 ps.
  localparam int      MIN_PHASE_TENTHS = 4166;

  // With +coincident the PLL clocks run at exactly 3 to 2, 0.1 ps slower
  // than nominal, with rising edges that meet every 2500.2 ps. A gate
  // enable that rises at such an edge is first sampled by the other
  // domain a full cycle later, which the reversal sweep relies on.
  bit      coincident;
  int      period_a_tenths;
  int      period_b_tenths;
  realtime high_a;
  realtime low_a;
  realtime high_b;
  realtime low_b;

  // ==================================================================
  // Device under test
  // ==================================================================

  logic clk_pll_a  = 1'b0;
  logic clk_pll_b  = 1'b0;
  logic hclk       = 1'b0;
  logic scan_clk   = 1'b0;
  logic clk_rst_n  = 1'b0;
  logic rate_sel   = 1'b0;
  logic test_mode  = 1'b0;
  logic clk_core;
  logic clk_fabric;

  lre_clk_mux dut (
    .clk_pll_a  (clk_pll_a),
    .clk_pll_b  (clk_pll_b),
    .scan_clk   (scan_clk),
    .hclk       (hclk),
    .clk_rst_n  (clk_rst_n),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .clk_core   (clk_core),
    .clk_fabric (clk_fabric)
  );

  logic open_a;
  logic open_b;

  assign open_a = dut.u_gate_a.u_cell.enable_latch;
  assign open_b = dut.u_gate_b.u_cell.enable_latch;

  // ==================================================================
  // Random numbers
  // ==================================================================

  int unsigned seed;
  int unsigned random_state;

  function automatic int unsigned random_below(input int unsigned limit);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state % limit;
  endfunction

  // Delay in 0.1 ps steps from low to high (ps)
  function automatic realtime random_delay(input realtime low, input realtime high);
    int unsigned span;
    span = int'((high - low) * 10.0);
    return low + real'(random_below(span)) / 10.0;
  endfunction

  // ==================================================================
  // Checks
  // ==================================================================

  int      failures;
  bit      monitor_on;
  realtime last_edge;
  realtime last_rise;
  realtime previous_rise;
  int      shortest_high;
  int      shortest_low;
  realtime longest_stop;
  realtime switch_time;
  bit      handover_open;
  realtime longest_handover;
  int      switch_count;
  int      reversal_count;
  int      reset_count;

  initial begin
    failures = 0;
    monitor_on = 1'b0;
    last_edge = 0.0;
    last_rise = 0.0;
    previous_rise = 0.0;
    shortest_high = 1000000;
    shortest_low = 1000000;
    longest_stop = 0.0;
    switch_time = 0.0;
    handover_open = 1'b0;
    longest_handover = 0.0;
    switch_count = 0;
    reversal_count = 0;
    reset_count = 0;
  end

  task automatic fail(input string message);
    failures++;
    $error("BENCH FAIL: %s at %0.1f ps", message, $realtime);
  endtask

  // Phases of the core clock
  always @(clk_core) begin
    realtime phase;
    int      phase_tenths;
    phase = $realtime - last_edge;
    phase_tenths = int'(phase * 10.0);
    if (monitor_on) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        fail("core clock unknown");
      end else if (clk_core) begin
        if (phase_tenths < shortest_low) begin
          shortest_low = phase_tenths;
        end
        if (phase_tenths < MIN_PHASE_TENTHS) begin
          fail($sformatf("low phase of %0.1f ps", phase));
        end
      end else begin
        if (phase_tenths < shortest_high) begin
          shortest_high = phase_tenths;
        end
        if (phase_tenths < MIN_PHASE_TENTHS) begin
          fail($sformatf("high phase of %0.1f ps", phase));
        end
      end
      if (phase > longest_stop) begin
        longest_stop = phase;
      end
    end
    last_edge = $realtime;
    if (clk_core === 1'b1) begin
      previous_rise = last_rise;
      last_rise = $realtime;
    end
  end

  // Gate overlap and hand-over time
  always @(open_a or open_b) begin
    if (monitor_on && open_a === 1'b1 && open_b === 1'b1) begin
      fail("both gates open");
    end
    if (handover_open && (rate_sel ? open_b : open_a) === 1'b1) begin
      handover_open = 1'b0;
      if ($realtime - switch_time > longest_handover) begin
        longest_handover = $realtime - switch_time;
      end
    end
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if (monitor_on && $realtime - last_edge > WATCHDOG) begin
        fail("core clock stopped");
        last_edge = $realtime;
      end
    end
  end

  // The selected PLL alone drives the core clock
  task automatic check_settled(input string context_name);
    int expected;
    int period_tenths;
    expected = rate_sel ? period_b_tenths : period_a_tenths;
    period_tenths = int'((last_rise - previous_rise) * 10.0);
    if (open_a !== !rate_sel || open_b !== rate_sel) begin
      fail($sformatf("%s: gate A %b, gate B %b with rate_sel %b", context_name, open_a, open_b, rate_sel));
    end
    if (period_tenths != expected) begin
      fail($sformatf("%s: period %0.1f ps with rate_sel %b", context_name, real'(period_tenths) / 10.0, rate_sel));
    end
    if (clk_fabric !== hclk) begin
      fail("fabric clock differs from hclk");
    end
  endtask

  // ==================================================================
  // Stimulus
  // ==================================================================

  task automatic switch_rate();
    bit settled;
    settled = rate_sel ? (open_b === 1'b1 && open_a === 1'b0) : (open_a === 1'b1 && open_b === 1'b0);
    if (!settled) begin
      reversal_count++;
    end
    rate_sel = !rate_sel;
    switch_count++;
    switch_time = $realtime;
    handover_open = 1'b1;
  endtask

  // clk_rst_n alone, at its minimum length, while the core clock runs
  task automatic pulse_clock_reset();
    clk_rst_n = 1'b0;
    reset_count++;
    #(RESET_LENGTH);
    if (open_a !== 1'b1 || open_b !== 1'b0) begin
      fail("PLL A does not hold the token in reset");
    end
    if (int'((last_rise - previous_rise) * 10.0) != period_a_tenths) begin
      fail("core clock is not PLL A in reset");
    end
    #(random_delay(0.0, 1250.0));
    clk_rst_n = 1'b1;
    handover_open = rate_sel;
    switch_time = $realtime;
  endtask

  // Reversals at coincident edges
  // From B holding the token, rate_sel selects A at an offset from a
  // coincident edge and returns to B after a delay, over a grid of both.
  // Each reversal must end with B alone driving the core clock.
  task automatic sweep_reversals();
    realtime common;
    realtime next_edge;
    common = 3.0 * (high_a + low_a);
    switch_rate();
    #(60000.0);
    check_settled("before the reversal sweep");
    for (int offset = 0; offset < 25; offset++) begin
      for (int delay = 0; delay < 16; delay++) begin
        next_edge = common * real'($ceil($realtime / common));
        #(next_edge - $realtime + 100.0 * real'(offset));
        switch_rate();
        #(500.0 + 500.0 * real'(delay));
        switch_rate();
        #(30000.0);
        check_settled("after a reversal at coincident edges");
      end
    end
  endtask

  initial begin
    realtime phase_a;
    realtime phase_b;
    int      choice;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) begin
      random_state = 1;
    end
    coincident = $test$plusargs("coincident");
    if (coincident) begin
      high_a = 416.7;
      low_a  = 416.7;
      high_b = 625.1;
      low_b  = 625.0;
      phase_a = 0.0;
      phase_b = 0.0;
    end else begin
      high_a = 416.7;
      low_a  = 416.6;
      high_b = 625.0;
      low_b  = 625.0;
      phase_a = random_delay(0.0, 833.3);
      phase_b = random_delay(0.0, 1250.0);
    end
    period_a_tenths = int'((high_a + low_a) * 10.0);
    period_b_tenths = int'((high_b + low_b) * 10.0);

    fork
      begin
        #(phase_a);
        forever begin
          clk_pll_a = 1'b1;
          #(high_a);
          clk_pll_a = 1'b0;
          #(low_a);
        end
      end
      begin
        #(phase_b);
        forever begin
          clk_pll_b = 1'b1;
          #(high_b);
          clk_pll_b = 1'b0;
          #(low_b);
        end
      end
      forever begin
        #(HALF_HCLK);
        hclk = !hclk;
      end
      forever begin
        #(HALF_SCAN);
        scan_clk = !scan_clk;
      end
    join_none

    // Power-on reset of the mux
    #(RESET_LENGTH);
    #(random_delay(0.0, 1250.0));
    clk_rst_n = 1'b1;
    #(5000.0);
    monitor_on = 1'b1;
    #(10000.0);
    check_settled("after power-on reset");

    // Switches at random phases, about four in ten within a hand-over
    if (coincident) begin
      sweep_reversals();
    end
    while (!coincident && switch_count < SWITCHES) begin
      choice = int'(random_below(100));
      if (choice < 3) begin
        pulse_clock_reset();
        #(random_delay(30000.0, 60000.0));
        check_settled("after clk_rst_n");
      end else if (choice < 45) begin
        #(random_delay(100.0, 12000.0));
      end else begin
        #(random_delay(30000.0, 60000.0));
        check_settled("after switch");
      end
      switch_rate();
    end
    #(60000.0);
    check_settled("at end of switching");

    // Test mode takes scan_clk for both clocks
    monitor_on = 1'b0;
    test_mode = 1'b1;
    // Each sample is taken inside a scan_clk phase, so that no edge races it
    repeat (20) begin
      #(random_delay(100.0, 20000.0));
      @(scan_clk);
      #(random_delay(100.0, 4900.0));
      if (clk_core !== scan_clk || clk_fabric !== scan_clk) begin
        fail("test mode does not select scan_clk");
      end
    end
    test_mode = 1'b0;
    repeat (20) begin
      #(random_delay(100.0, 20000.0));
      if (clk_fabric !== hclk) begin
        fail("fabric clock differs from hclk");
      end
    end

    $display("seed %0d: %0d switches, %0d reversals within a hand-over, %0d clock resets",
             seed, switch_count, reversal_count, reset_count);
    $display("shortest high %0.1f ps, shortest low %0.1f ps, longest stop %0.1f ps, longest hand-over %0.1f ps",
             real'(shortest_high) / 10.0, real'(shortest_low) / 10.0, longest_stop, longest_handover);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", failures);
    end
    $finish;
  end

endmodule
