// ------------------------------------------------------------------
// lre_netlist_clk_mux_tb.sv: rate switching of the whole netlist
// ------------------------------------------------------------------

`timescale 1ns/100fs

module lre_netlist_clk_mux_tb;

  import lre_tb_pkg::*;

  // ==================================================================
  // Settings
  // ==================================================================

  // PLL A runs at 833.4 ps, so that both of its phases sit on the
  // 0.1 ps grid above the 416.6 ps limit of the phase checker
  localparam realtime HALF_A       = 0.4167;
  localparam realtime HALF_B       = 0.625;
  localparam realtime HALF_HCLK    = 1.25;
  localparam realtime HALF_SCAN    = 5.0;
  localparam int      SWITCHES     = 300;
  localparam realtime RESET_LENGTH = 40.0;

  // ==================================================================
  // Engine
  // ==================================================================

  // Requests stay idle and START is never written, so the engine is
  // drained at every switch
  logic         clk_pll_a     = 1'b0;
  logic         clk_pll_b     = 1'b0;
  logic         hclk          = 1'b0;
  logic         scan_clk      = 1'b0;
  logic         clk_rst_n     = 1'b1;
  logic         core_rst_n    = 1'b1;
  logic         hresetn       = 1'b1;
  logic         rate_sel      = 1'b0;
  logic         core_clk_out;

  logic         fg_req_valid  = 1'b0;
  logic         fg_req_ready;
  logic         fg_req_write  = 1'b0;
  logic [33:0]  fg_req_addr   = '0;
  logic [7:0]   fg_req_tag    = '0;
  logic [255:0] fg_req_data   = '0;
  logic [31:0]  fg_req_ecc    = '0;

  logic         fg_rsp_valid;
  logic         fg_rsp_ready  = 1'b1;
  logic [7:0]   fg_rsp_tag;
  logic [255:0] fg_rsp_data;
  logic [31:0]  fg_rsp_ecc;

  logic         mem_cmd_valid;
  logic         mem_cmd_ready = 1'b1;
  logic         mem_cmd_write;
  logic [33:0]  mem_cmd_addr;
  logic [8:0]   mem_cmd_tag;
  logic [255:0] mem_cmd_data;
  logic [31:0]  mem_cmd_ecc;

  logic         mem_rsp_valid = 1'b0;
  logic         mem_rsp_ready;
  logic [8:0]   mem_rsp_tag   = '0;
  logic [255:0] mem_rsp_data  = '0;
  logic [31:0]  mem_rsp_ecc   = '0;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = '0;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [2:0]   ahb_hburst    = '0;
  logic [3:0]   ahb_hprot     = '0;
  logic         ahb_hmastlock = 1'b0;
  logic         ahb_hready    = 1'b1;
  logic [31:0]  ahb_hwdata    = '0;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         ahb_irq;

  logic         test_mode     = 1'b0;
  logic         scan_en       = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  lre_top dut (.*);

  // ==================================================================
  // Clock mux pins of the netlist
  // ==================================================================

  wire pll_mux_out    = dut.\u_clk_mux.u_pll_or.u_cell .Y;
  wire core_mux_out   = dut.\u_clk_mux.u_core_test_mux.u_mux .Y;
  wire fabric_mux_out = dut.\u_clk_mux.u_fabric_test_mux.u_mux .Y;
  wire open_a         = dut.\u_clk_mux.u_gate_a.u_cell .enable_latch;
  wire open_b         = dut.\u_clk_mux.u_gate_b.u_cell .enable_latch;

  // ==================================================================
  // Checks
  // ==================================================================

  // Every phase after the power-on reset is judged, clock mux resets
  // included
  logic armed = 1'b0;

  lre_tb_clock_check #(.NAME("PLL mux output")) u_pll_mux_phase (
    .clk       (pll_mux_out),
    .clk_rst_n (armed),
    .test_mode (test_mode)
  );

  lre_tb_clock_check #(.NAME("core mux output")) u_core_mux_phase (
    .clk       (core_mux_out),
    .clk_rst_n (armed),
    .test_mode (test_mode)
  );

  lre_tb_clock_check u_out_phase (
    .clk       (core_clk_out),
    .clk_rst_n (armed),
    .test_mode (test_mode)
  );

  lre_tb_handover_check u_handover (
    .armed     (armed),
    .clk_rst_n (clk_rst_n),
    .test_mode (test_mode),
    .rate_sel  (rate_sel),
    .open_a    (open_a),
    .open_b    (open_b),
    .clk_mux   (core_mux_out),
    .clk_out   (core_clk_out)
  );

  // The selected PLL alone drives the core clock
  task automatic check_settled(input string context_name);
    realtime expected;
    expected = rate_sel ? 2.0 * HALF_B : 2.0 * HALF_A;
    if (open_a !== !rate_sel || open_b !== rate_sel) begin
      fail($sformatf("%s: gate A %b, gate B %b with rate_sel %b", context_name, open_a, open_b, rate_sel));
    end
    if (u_core_mux_phase.last_period < expected - 0.00005 || u_core_mux_phase.last_period > expected + 0.00005) begin
      fail($sformatf("%s: mux period %0.1f ps with rate_sel %b", context_name, u_core_mux_phase.last_period * 1000.0,
                     rate_sel));
    end
    if (u_out_phase.last_period < expected - 0.00005 || u_out_phase.last_period > expected + 0.00005) begin
      fail($sformatf("%s: core_clk_out period %0.1f ps with rate_sel %b", context_name, u_out_phase.last_period * 1000.0,
                     rate_sel));
    end
    check_fabric();
  endtask

  // Samples fall inside a phase of hclk, never on its edge
  task automatic check_fabric();
    @(hclk);
    #(random_delay(0.1, 1.15));
    if (fabric_mux_out !== hclk) fail("fabric clock differs from hclk");
  endtask

  // ==================================================================
  // Stimulus
  // ==================================================================

  // Delay in 0.1 ps steps from low to high (ns)
  function automatic realtime random_delay(input realtime low, input realtime high);
    return low + real'(urange(0, int'((high - low) * 10000.0) - 1)) / 10000.0;
  endfunction

  // clk_rst_n alone, at its minimum length, while the core clock runs
  int resets;

  task automatic pulse_clock_reset();
    clk_rst_n = 1'b0;
    resets++;
    #(RESET_LENGTH);
    if (open_a !== 1'b1 || open_b !== 1'b0) fail("PLL A does not hold the token in reset");
    if (u_core_mux_phase.last_period < 2.0 * HALF_A - 0.00005 || u_core_mux_phase.last_period > 2.0 * HALF_A + 0.00005) begin
      fail("core clock is not PLL A in reset");
    end
    #(random_delay(0.0, 1.25));
    clk_rst_n = 1'b1;
  endtask

  initial begin
    int unsigned seed;
    int          choice;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_seed(longint'(seed) * 1000);
    resets = 0;

    // Clocks at random phases on the 0.1 ps grid
    fork
      begin
        #(random_delay(0.0, 0.8334));
        forever begin
          clk_pll_a = 1'b1;
          #(HALF_A);
          clk_pll_a = 1'b0;
          #(HALF_A);
        end
      end
      begin
        #(random_delay(0.0, 1.25));
        forever begin
          clk_pll_b = 1'b1;
          #(HALF_B);
          clk_pll_b = 1'b0;
          #(HALF_B);
        end
      end
      begin
        #(random_delay(0.0, 2.5));
        forever #(HALF_HCLK) hclk = !hclk;
      end
      begin
        #(random_delay(0.0, 10.0));
        forever #(HALF_SCAN) scan_clk = !scan_clk;
      end
    join_none

    // Power-on reset with a random rate, core released behind the clock
    rate_sel = 1'(urange(0, 1));
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_LENGTH);
    #(random_delay(0.0, 1.25));
    clk_rst_n = 1'b1;
    hresetn = 1'b1;
    @(posedge core_clk_out);
    #(RESET_LENGTH);
    core_rst_n = 1'b1;
    #(5.0);
    armed = 1'b1;
    #(10.0);
    check_settled("after power-on reset");

    // Switches at random phases, about four in ten within a hand-over
    for (int switch_index = 0; switch_index < SWITCHES; switch_index++) begin
      choice = int'(urange(0, 99));
      if (choice < 3) begin
        pulse_clock_reset();
        #(random_delay(30.0, 60.0));
        check_settled("after clk_rst_n");
      end else if (choice < 45) begin
        #(random_delay(0.1, 12.0));
      end else begin
        #(random_delay(30.0, 60.0));
        check_settled("after switch");
      end
      rate_sel = !rate_sel;
    end
    #(60.0);
    check_settled("at end of switching");

    // Test mode takes scan_clk for both clocks
    test_mode = 1'b1;
    repeat (20) begin
      #(random_delay(0.1, 20.0));
      @(scan_clk);
      #(random_delay(0.1, 4.9));
      if (core_mux_out !== scan_clk || core_clk_out !== scan_clk || fabric_mux_out !== scan_clk) begin
        fail("test mode does not select scan_clk");
      end
    end
    test_mode = 1'b0;
    repeat (20) begin
      #(random_delay(0.1, 20.0));
      check_fabric();
    end

    $display("seed %0d: %0d switches, %0d reversals within a hand-over, %0d clock resets", seed, u_handover.switches,
             u_handover.reversals, resets);
    $display("shortest judged phase %0.1f ps at the PLL mux, %0.1f ps at the core mux, %0.1f ps at core_clk_out",
             u_pll_mux_phase.shortest * 1000.0, u_core_mux_phase.shortest * 1000.0, u_out_phase.shortest * 1000.0);
    $display("core mux shortest high %0.1f ps, low %0.1f ps; core_clk_out shortest high %0.1f ps, low %0.1f ps",
             u_handover.mux_high * 1000.0, u_handover.mux_low * 1000.0, u_handover.out_high * 1000.0,
             u_handover.out_low * 1000.0);
    $display("longest stop %0.1f ps, longest hand-over %0.1f ps", u_handover.longest_stop * 1000.0,
             u_handover.longest_handover * 1000.0);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  end

endmodule
