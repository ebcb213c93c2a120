// ------------------------------------------------------------------
// clock_mux_glitch.v: top whose PLL clock mux is a plain AND-OR
// ------------------------------------------------------------------

module lre_top (
  input          clk_pll_a,
  input          clk_pll_b,
  input          hclk,
  input          scan_clk,
  input          clk_rst_n,
  input          core_rst_n,
  input          rate_sel,
  output         core_clk_out,
  input          fg_req_valid,
  output         fg_req_ready,
  input          fg_req_write,
  input  [33:0]  fg_req_addr,
  input  [7:0]   fg_req_tag,
  input  [255:0] fg_req_data,
  input  [31:0]  fg_req_ecc,
  output         fg_rsp_valid,
  input          fg_rsp_ready,
  output [7:0]   fg_rsp_tag,
  output [255:0] fg_rsp_data,
  output [31:0]  fg_rsp_ecc,
  output         mem_cmd_valid,
  input          mem_cmd_ready,
  output         mem_cmd_write,
  output [33:0]  mem_cmd_addr,
  output [8:0]   mem_cmd_tag,
  output [255:0] mem_cmd_data,
  output [31:0]  mem_cmd_ecc,
  input          mem_rsp_valid,
  output         mem_rsp_ready,
  input  [8:0]   mem_rsp_tag,
  input  [255:0] mem_rsp_data,
  input  [31:0]  mem_rsp_ecc,
  input          hresetn,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [2:0]   ahb_hburst,
  input  [3:0]   ahb_hprot,
  input          ahb_hmastlock,
  input          ahb_hready,
  input  [31:0]  ahb_hwdata,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output         ahb_irq,
  input          test_mode,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  wire select_b;
  wire select_a;
  wire enable;
  wire hold_low;
  wire gated_a;
  wire gated_b;
  wire clk_pll;
  wire functional_mode;
  wire fabric_mode;
  wire clk_core;

  // Both gates stay open and rate_sel selects the PLL clock through a
  // plain AND-OR, so a switch cuts whatever phase is in progress
  TIEHIx1_ASAP7_75t_L \u_clk_mux.u_tie_high  (.H(enable));
  TIELOx1_ASAP7_75t_L \u_clk_mux.u_tie_low  (.L(hold_low));
  ICGx2_ASAP7_75t_SL \u_clk_mux.u_gate_a.u_cell  (.CLK(clk_pll_a), .ENA(enable), .SE(hold_low), .GCLK(gated_a));
  ICGx2_ASAP7_75t_SL \u_clk_mux.u_gate_b.u_cell  (.CLK(clk_pll_b), .ENA(enable), .SE(hold_low), .GCLK(gated_b));
  BUFx2_ASAP7_75t_R \u_clk_mux.u_select_b  (.A(rate_sel), .Y(select_b));
  INVx2_ASAP7_75t_R \u_clk_mux.u_select_a  (.A(rate_sel), .Y(select_a));
  AO22x2_ASAP7_75t_SL \u_clk_mux.u_pll_or.u_cell  (.A1(gated_a), .A2(select_a), .B1(gated_b), .B2(select_b),
    .Y(clk_pll));

  // Test clock muxes as in the engine
  INVx2_ASAP7_75t_SL \u_clk_mux.u_core_test_mux.u_select  (.A(test_mode), .Y(functional_mode));
  AO22x2_ASAP7_75t_SL \u_clk_mux.u_core_test_mux.u_mux  (.A1(clk_pll), .A2(functional_mode), .B1(scan_clk),
    .B2(test_mode), .Y(clk_core));
  INVx2_ASAP7_75t_SL \u_clk_mux.u_fabric_test_mux.u_select  (.A(test_mode), .Y(fabric_mode));
  AO22x2_ASAP7_75t_SL \u_clk_mux.u_fabric_test_mux.u_mux  (.A1(hclk), .A2(fabric_mode), .B1(scan_clk),
    .B2(test_mode), .Y());
  BUFx4_ASAP7_75t_R core_clk_out_buffer (.A(clk_core), .Y(core_clk_out));

  // Other outputs idle
  assign fg_req_ready  = 1'b0;
  assign fg_rsp_valid  = 1'b0;
  assign fg_rsp_tag    = '0;
  assign fg_rsp_data   = '0;
  assign fg_rsp_ecc    = '0;
  assign mem_cmd_valid = 1'b0;
  assign mem_cmd_write = 1'b0;
  assign mem_cmd_addr  = '0;
  assign mem_cmd_tag   = '0;
  assign mem_cmd_data  = '0;
  assign mem_cmd_ecc   = '0;
  assign mem_rsp_ready = 1'b0;
  assign ahb_hrdata    = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign ahb_irq       = 1'b0;
  assign scan_out      = '0;

endmodule
