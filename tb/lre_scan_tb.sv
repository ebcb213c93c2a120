// ------------------------------------------------------------------
// lre_scan_tb.sv: shift through every scan chain of the netlist
// ------------------------------------------------------------------

`timescale 1ns/1ps

module lre_scan_tb;

  localparam int  CHAINS = 16;
  localparam int  MARGIN = 256;
  localparam real PERIOD = 10.0;

  // The tester drives scan_clk alone in shift, so the PLL and fabric
  // clocks stay still and a chain through one of their flops stops
  logic        clk_pll_a  = 1'b0;
  logic        clk_pll_b  = 1'b0;
  logic        hclk       = 1'b0;
  logic        scan_clk   = 1'b0;
  logic        clk_rst_n  = 1'b1;
  logic        core_rst_n = 1'b1;
  logic        hresetn    = 1'b1;
  logic        rate_sel   = 1'b0;
  logic        test_mode  = 1'b1;
  logic        scan_en    = 1'b1;
  logic [15:0] scan_in    = '0;
  wire  [15:0] scan_out;

  // A netlist written from the layout declares the scan ports as buses,
  // one from other writers as single bits (SCAN_PORT_BITS)
  lre_top dut (
    .clk_pll_a  (clk_pll_a),
    .clk_pll_b  (clk_pll_b),
    .hclk       (hclk),
    .scan_clk   (scan_clk),
    .clk_rst_n  (clk_rst_n),
    .core_rst_n (core_rst_n),
    .hresetn    (hresetn),
    .rate_sel   (rate_sel),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
`ifdef SCAN_PORT_BITS
    .\scan_in[0]  (scan_in[0]),
    .\scan_out[0] (scan_out[0]),
    .\scan_in[1]  (scan_in[1]),
    .\scan_out[1] (scan_out[1]),
    .\scan_in[2]  (scan_in[2]),
    .\scan_out[2] (scan_out[2]),
    .\scan_in[3]  (scan_in[3]),
    .\scan_out[3] (scan_out[3]),
    .\scan_in[4]  (scan_in[4]),
    .\scan_out[4] (scan_out[4]),
    .\scan_in[5]  (scan_in[5]),
    .\scan_out[5] (scan_out[5]),
    .\scan_in[6]  (scan_in[6]),
    .\scan_out[6] (scan_out[6]),
    .\scan_in[7]  (scan_in[7]),
    .\scan_out[7] (scan_out[7]),
    .\scan_in[8]  (scan_in[8]),
    .\scan_out[8] (scan_out[8]),
    .\scan_in[9]  (scan_in[9]),
    .\scan_out[9] (scan_out[9]),
    .\scan_in[10]  (scan_in[10]),
    .\scan_out[10] (scan_out[10]),
    .\scan_in[11]  (scan_in[11]),
    .\scan_out[11] (scan_out[11]),
    .\scan_in[12]  (scan_in[12]),
    .\scan_out[12] (scan_out[12]),
    .\scan_in[13]  (scan_in[13]),
    .\scan_out[13] (scan_out[13]),
    .\scan_in[14]  (scan_in[14]),
    .\scan_out[14] (scan_out[14]),
    .\scan_in[15]  (scan_in[15]),
    .\scan_out[15] (scan_out[15])
`else
    .scan_in    (scan_in),
    .scan_out   (scan_out)
`endif
  );

  int   length    [CHAINS];
  int   inverters [CHAINS];
  bit   sent   [CHAINS][];
  logic seen   [CHAINS][];
  int   cycles;

  // Whether the pattern leaves the chain after delay cycles, with the
  // polarity given
  function automatic bit arrives(int chain, int delay, bit invert);
    for (int t = delay; t < cycles; t++) begin
      if (seen[chain][t] !== (sent[chain][t - delay] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int longest;
    int failures;

    // Chain lengths
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +chain_length_%0d", chain);
      end
      if (!$value$plusargs($sformatf("chain_inverters_%0d=%%d", chain), inverters[chain])) begin
        inverters[chain] = 0;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + MARGIN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain] = new[cycles];
      seen[chain] = new[cycles];
    end

    // Shift
    // scan_in changes after the falling edge and scan_out is sampled just
    // ahead of the rising edge, so seen[t] follows t rising edges
    for (int t = 0; t < cycles; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][t] = 1'($urandom);
        scan_in[chain] = sent[chain][t];
      end
      #(PERIOD / 2.0 - 0.1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      #0.1 scan_clk = 1'b1;
      #(PERIOD / 2.0) scan_clk = 1'b0;
    end

    // Arrival of each pattern
    // Every scan flop gives QN, so a chain of odd length inverts, and
    // inverters that the layout added between flops count too
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit expected_invert;
      int arrival;
      string remark;
      expected_invert = length[chain][0] ^ inverters[chain][0];
      arrival = -1;
      remark = "";
      if (arrives(chain, length[chain], expected_invert)) begin
        arrival = length[chain];
      end else begin
        for (int delay = 0; delay < cycles - 64 && arrival < 0; delay++) begin
          if (arrives(chain, delay, expected_invert)) begin
            arrival = delay;
          end else if (arrives(chain, delay, !expected_invert)) begin
            arrival = delay;
            remark = " with the wrong polarity";
          end
        end
      end
      if (arrival == length[chain] && remark == "") begin
        $display("SCAN chain %0d length %0d arrived %0d pass", chain, length[chain], arrival);
      end else begin
        if (arrival < 0) remark = ", never intact";
        $display("SCAN chain %0d length %0d arrived %0d FAIL%s", chain, length[chain], arrival, remark);
        failures++;
      end
    end

    if (failures > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
