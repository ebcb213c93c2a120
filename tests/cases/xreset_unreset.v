// ------------------------------------------------------------------
// xreset_unreset.v: top whose response valid has no reset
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
  output reg     fg_rsp_valid,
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

  assign core_clk_out  = clk_pll_a;
  assign fg_req_ready  = 1'b0;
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

  // Holds its start value, unknown in a four-state simulation
  always @(posedge clk_pll_a) begin
    fg_rsp_valid <= fg_rsp_valid;
  end

endmodule
