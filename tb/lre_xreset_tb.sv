// ------------------------------------------------------------------
// lre_xreset_tb.sv: control outputs known after every reset
// ------------------------------------------------------------------

`timescale 1ns/1ps

module lre_xreset_tb;

  localparam real RESET_NS  = 40.0;
  localparam real SETTLE_NS = 20.0;
  localparam real WINDOW_NS = 200.0;

  // ==================================================================
  // Clocks
  // ==================================================================

  real period_a_ns = 0.8333;
  real period_b_ns = 1.25;
  real period_h_ns = 2.5;
  real period_s_ns = 10.0;

  logic clk_pll_a = 1'b0;
  logic clk_pll_b = 1'b0;
  logic hclk      = 1'b0;
  logic scan_clk  = 1'b0;

  always #(period_a_ns / 2.0) clk_pll_a = ~clk_pll_a;
  always #(period_b_ns / 2.0) clk_pll_b = ~clk_pll_b;
  always #(period_h_ns / 2.0) hclk      = ~hclk;
  always #(period_s_ns / 2.0) scan_clk  = ~scan_clk;

  // ==================================================================
  // Ports
  // ==================================================================

  // Requests stay idle and every ready is high, so a control output
  // depends only on the state that the resets must clear
  logic         clk_rst_n     = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         hresetn       = 1'b0;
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
  // Monitor
  // ==================================================================

  wire [7:0] control = {fg_req_ready, fg_rsp_valid, mem_cmd_valid, mem_rsp_ready,
                        ahb_hreadyout, ahb_hresp, ahb_irq, core_clk_out};
  string control_names [8] = '{"core_clk_out", "ahb_irq", "ahb_hresp", "ahb_hreadyout",
                               "mem_rsp_ready", "mem_cmd_valid", "fg_rsp_valid", "fg_req_ready"};

  bit    checking = 1'b0;
  int    failures = 0;
  string phase    = "";
  bit    reported [8];

  // The first unknown value of each output is reported in each phase
  always #0.1 begin
    if (checking && $isunknown(control)) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        if ($isunknown(control[bit_index]) && !reported[bit_index]) begin
          $display("XRESET %s: %s is %b at %0.1f ns", phase, control_names[bit_index],
                   control[bit_index], $realtime);
          reported[bit_index] = 1'b1;
        end
      end
      failures++;
    end
  end

  // The AHB slave holds HREADYOUT high and HRESP OKAY while hresetn is
  // low, from the first sample after its fall. The power-on resets start
  // low with no fall for the asynchronous resets to act on, so they are
  // not judged.
  bit hresetn_fell      = 1'b0;
  bit hresetn_low_seen  = 1'b0;
  bit reset_reported    = 1'b0;
  int reset_misses      = 0;

  always @(negedge hresetn) hresetn_fell = 1'b1;

  always #0.1 begin
    if (!hresetn && hresetn_fell && hresetn_low_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      if (!reset_reported) begin
        $display("XRESET hresetn low: ahb_hreadyout %b and ahb_hresp %b at %0.1f ns", ahb_hreadyout, ahb_hresp,
                 $realtime);
      end
      reset_reported = 1'b1;
      reset_misses++;
    end
    if (hresetn) reset_reported = 1'b0;
    hresetn_low_seen = !hresetn;
  end

  // Checks from SETTLE_NS after a release for WINDOW_NS
  task automatic check_after(string name);
    phase = name;
    reported = '{default: 1'b0};
    #(SETTLE_NS);
    checking = 1'b1;
    #(WINDOW_NS);
    checking = 1'b0;
    $display("XRESET %s: checked %0.0f ns from %0.0f ns after the release", name, WINDOW_NS, SETTLE_NS);
  endtask

  // ==================================================================
  // Sequence
  // ==================================================================

  initial begin
    if ($test$plusargs("derated")) rate_sel = 1'b1;

    // Power-on: the core reset is held until the core clock runs
    #(RESET_NS);
    clk_rst_n = 1'b1;
    hresetn = 1'b1;
    fork
      begin
        @(posedge core_clk_out);
        #(RESET_NS);
        core_rst_n = 1'b1;
        check_after("power-on");
      end
      begin
        #(20.0 * RESET_NS);
        $fatal(1, "XRESET FAIL: core_clk_out never rose after clk_rst_n");
      end
    join_any
    disable fork;

    // Each reset alone
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    check_after("core_rst_n");

    hresetn = 1'b0;
    #(RESET_NS);
    hresetn = 1'b1;
    check_after("hresetn");

    clk_rst_n = 1'b0;
    #(RESET_NS);
    clk_rst_n = 1'b1;
    check_after("clk_rst_n");

    // All together
    clk_rst_n = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    clk_rst_n = 1'b1;
    core_rst_n = 1'b1;
    hresetn = 1'b1;
    check_after("all resets");

    if (failures > 0) begin
      $error("XRESET FAIL: a control output was unknown in %0d samples", failures);
    end else if (reset_misses > 0) begin
      $error("XRESET FAIL: HREADYOUT not high or HRESP not OKAY in %0d samples with hresetn low", reset_misses);
    end else begin
      $display("XRESET PASS");
    end
    $finish;
  end

endmodule
