// ------------------------------------------------------------------
// scan_chain_broken.v: 16 short chains, chain 5 not enabled
// ------------------------------------------------------------------

module lre_top (clk_pll_a,
    clk_pll_b,
    hclk,
    scan_clk,
    clk_rst_n,
    core_rst_n,
    hresetn,
    rate_sel,
    test_mode,
    scan_en,
    \scan_in[0] ,
    \scan_in[1] ,
    \scan_in[2] ,
    \scan_in[3] ,
    \scan_in[4] ,
    \scan_in[5] ,
    \scan_in[6] ,
    \scan_in[7] ,
    \scan_in[8] ,
    \scan_in[9] ,
    \scan_in[10] ,
    \scan_in[11] ,
    \scan_in[12] ,
    \scan_in[13] ,
    \scan_in[14] ,
    \scan_in[15] ,
    \scan_out[0] ,
    \scan_out[1] ,
    \scan_out[2] ,
    \scan_out[3] ,
    \scan_out[4] ,
    \scan_out[5] ,
    \scan_out[6] ,
    \scan_out[7] ,
    \scan_out[8] ,
    \scan_out[9] ,
    \scan_out[10] ,
    \scan_out[11] ,
    \scan_out[12] ,
    \scan_out[13] ,
    \scan_out[14] ,
    \scan_out[15] );
 input clk_pll_a;
 input clk_pll_b;
 input hclk;
 input scan_clk;
 input clk_rst_n;
 input core_rst_n;
 input hresetn;
 input rate_sel;
 input test_mode;
 input scan_en;
 input \scan_in[0] ;
 input \scan_in[1] ;
 input \scan_in[2] ;
 input \scan_in[3] ;
 input \scan_in[4] ;
 input \scan_in[5] ;
 input \scan_in[6] ;
 input \scan_in[7] ;
 input \scan_in[8] ;
 input \scan_in[9] ;
 input \scan_in[10] ;
 input \scan_in[11] ;
 input \scan_in[12] ;
 input \scan_in[13] ;
 input \scan_in[14] ;
 input \scan_in[15] ;
 output \scan_out[0] ;
 output \scan_out[1] ;
 output \scan_out[2] ;
 output \scan_out[3] ;
 output \scan_out[4] ;
 output \scan_out[5] ;
 output \scan_out[6] ;
 output \scan_out[7] ;
 output \scan_out[8] ;
 output \scan_out[9] ;
 output \scan_out[10] ;
 output \scan_out[11] ;
 output \scan_out[12] ;
 output \scan_out[13] ;
 output \scan_out[14] ;
 output \scan_out[15] ;
 wire flop_0_0_qn;
 wire flop_0_1_qn;
 wire flop_0_2_qn;
 wire flop_1_0_qn;
 wire flop_1_1_qn;
 wire flop_1_2_qn;
 wire flop_2_0_qn;
 wire flop_2_1_qn;
 wire flop_2_2_qn;
 wire flop_3_0_qn;
 wire flop_3_1_qn;
 wire flop_3_2_qn;
 wire flop_4_0_qn;
 wire flop_4_1_qn;
 wire flop_4_2_qn;
 wire flop_5_0_qn;
 wire flop_5_1_qn;
 wire flop_5_2_qn;
 wire flop_6_0_qn;
 wire flop_6_1_qn;
 wire flop_6_2_qn;
 wire flop_7_0_qn;
 wire flop_7_1_qn;
 wire flop_7_2_qn;
 wire flop_8_0_qn;
 wire flop_8_1_qn;
 wire flop_8_2_qn;
 wire flop_9_0_qn;
 wire flop_9_1_qn;
 wire flop_9_2_qn;
 wire flop_10_0_qn;
 wire flop_10_1_qn;
 wire flop_10_2_qn;
 wire flop_11_0_qn;
 wire flop_11_1_qn;
 wire flop_11_2_qn;
 wire flop_12_0_qn;
 wire flop_12_1_qn;
 wire flop_12_2_qn;
 wire flop_13_0_qn;
 wire flop_13_1_qn;
 wire flop_13_2_qn;
 wire flop_14_0_qn;
 wire flop_14_1_qn;
 wire flop_14_2_qn;
 wire flop_15_0_qn;
 wire flop_15_1_qn;
 wire flop_15_2_qn;

 SDFHx1_ASAP7_75t_R flop_0_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_0_0_qn),
    .SE(scan_en),
    .SI(\scan_in[0] ));
 SDFHx1_ASAP7_75t_R flop_0_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_0_1_qn),
    .SE(scan_en),
    .SI(flop_0_0_qn));
 SDFHx1_ASAP7_75t_R flop_0_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_0_2_qn),
    .SE(scan_en),
    .SI(flop_0_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(flop_0_2_qn),
    .Y(\scan_out[0] ));
 SDFHx1_ASAP7_75t_R flop_1_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_1_0_qn),
    .SE(scan_en),
    .SI(\scan_in[1] ));
 SDFHx1_ASAP7_75t_R flop_1_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_1_1_qn),
    .SE(scan_en),
    .SI(flop_1_0_qn));
 SDFHx1_ASAP7_75t_R flop_1_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_1_2_qn),
    .SE(scan_en),
    .SI(flop_1_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(flop_1_2_qn),
    .Y(\scan_out[1] ));
 SDFHx1_ASAP7_75t_R flop_2_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_2_0_qn),
    .SE(scan_en),
    .SI(\scan_in[2] ));
 SDFHx1_ASAP7_75t_R flop_2_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_2_1_qn),
    .SE(scan_en),
    .SI(flop_2_0_qn));
 SDFHx1_ASAP7_75t_R flop_2_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_2_2_qn),
    .SE(scan_en),
    .SI(flop_2_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_2 (.A(flop_2_2_qn),
    .Y(\scan_out[2] ));
 SDFHx1_ASAP7_75t_R flop_3_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_3_0_qn),
    .SE(scan_en),
    .SI(\scan_in[3] ));
 SDFHx1_ASAP7_75t_R flop_3_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_3_1_qn),
    .SE(scan_en),
    .SI(flop_3_0_qn));
 SDFHx1_ASAP7_75t_R flop_3_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_3_2_qn),
    .SE(scan_en),
    .SI(flop_3_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_3 (.A(flop_3_2_qn),
    .Y(\scan_out[3] ));
 SDFHx1_ASAP7_75t_R flop_4_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_4_0_qn),
    .SE(scan_en),
    .SI(\scan_in[4] ));
 SDFHx1_ASAP7_75t_R flop_4_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_4_1_qn),
    .SE(scan_en),
    .SI(flop_4_0_qn));
 SDFHx1_ASAP7_75t_R flop_4_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_4_2_qn),
    .SE(scan_en),
    .SI(flop_4_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_4 (.A(flop_4_2_qn),
    .Y(\scan_out[4] ));
 SDFHx1_ASAP7_75t_R flop_5_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_5_0_qn),
    .SE(scan_en),
    .SI(\scan_in[5] ));
 SDFHx1_ASAP7_75t_R flop_5_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_5_1_qn),
    .SE(1'b0),
    .SI(flop_5_0_qn));
 SDFHx1_ASAP7_75t_R flop_5_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_5_2_qn),
    .SE(scan_en),
    .SI(flop_5_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_5 (.A(flop_5_2_qn),
    .Y(\scan_out[5] ));
 SDFHx1_ASAP7_75t_R flop_6_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_6_0_qn),
    .SE(scan_en),
    .SI(\scan_in[6] ));
 SDFHx1_ASAP7_75t_R flop_6_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_6_1_qn),
    .SE(scan_en),
    .SI(flop_6_0_qn));
 SDFHx1_ASAP7_75t_R flop_6_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_6_2_qn),
    .SE(scan_en),
    .SI(flop_6_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_6 (.A(flop_6_2_qn),
    .Y(\scan_out[6] ));
 SDFHx1_ASAP7_75t_R flop_7_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_7_0_qn),
    .SE(scan_en),
    .SI(\scan_in[7] ));
 SDFHx1_ASAP7_75t_R flop_7_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_7_1_qn),
    .SE(scan_en),
    .SI(flop_7_0_qn));
 SDFHx1_ASAP7_75t_R flop_7_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_7_2_qn),
    .SE(scan_en),
    .SI(flop_7_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_7 (.A(flop_7_2_qn),
    .Y(\scan_out[7] ));
 SDFHx1_ASAP7_75t_R flop_8_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_8_0_qn),
    .SE(scan_en),
    .SI(\scan_in[8] ));
 SDFHx1_ASAP7_75t_R flop_8_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_8_1_qn),
    .SE(scan_en),
    .SI(flop_8_0_qn));
 SDFHx1_ASAP7_75t_R flop_8_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_8_2_qn),
    .SE(scan_en),
    .SI(flop_8_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_8 (.A(flop_8_2_qn),
    .Y(\scan_out[8] ));
 SDFHx1_ASAP7_75t_R flop_9_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_9_0_qn),
    .SE(scan_en),
    .SI(\scan_in[9] ));
 SDFHx1_ASAP7_75t_R flop_9_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_9_1_qn),
    .SE(scan_en),
    .SI(flop_9_0_qn));
 SDFHx1_ASAP7_75t_R flop_9_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_9_2_qn),
    .SE(scan_en),
    .SI(flop_9_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_9 (.A(flop_9_2_qn),
    .Y(\scan_out[9] ));
 SDFHx1_ASAP7_75t_R flop_10_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_10_0_qn),
    .SE(scan_en),
    .SI(\scan_in[10] ));
 SDFHx1_ASAP7_75t_R flop_10_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_10_1_qn),
    .SE(scan_en),
    .SI(flop_10_0_qn));
 SDFHx1_ASAP7_75t_R flop_10_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_10_2_qn),
    .SE(scan_en),
    .SI(flop_10_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_10 (.A(flop_10_2_qn),
    .Y(\scan_out[10] ));
 SDFHx1_ASAP7_75t_R flop_11_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_11_0_qn),
    .SE(scan_en),
    .SI(\scan_in[11] ));
 SDFHx1_ASAP7_75t_R flop_11_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_11_1_qn),
    .SE(scan_en),
    .SI(flop_11_0_qn));
 SDFHx1_ASAP7_75t_R flop_11_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_11_2_qn),
    .SE(scan_en),
    .SI(flop_11_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_11 (.A(flop_11_2_qn),
    .Y(\scan_out[11] ));
 SDFHx1_ASAP7_75t_R flop_12_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_12_0_qn),
    .SE(scan_en),
    .SI(\scan_in[12] ));
 SDFHx1_ASAP7_75t_R flop_12_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_12_1_qn),
    .SE(scan_en),
    .SI(flop_12_0_qn));
 SDFHx1_ASAP7_75t_R flop_12_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_12_2_qn),
    .SE(scan_en),
    .SI(flop_12_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_12 (.A(flop_12_2_qn),
    .Y(\scan_out[12] ));
 SDFHx1_ASAP7_75t_R flop_13_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_13_0_qn),
    .SE(scan_en),
    .SI(\scan_in[13] ));
 SDFHx1_ASAP7_75t_R flop_13_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_13_1_qn),
    .SE(scan_en),
    .SI(flop_13_0_qn));
 SDFHx1_ASAP7_75t_R flop_13_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_13_2_qn),
    .SE(scan_en),
    .SI(flop_13_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_13 (.A(flop_13_2_qn),
    .Y(\scan_out[13] ));
 SDFHx1_ASAP7_75t_R flop_14_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_14_0_qn),
    .SE(scan_en),
    .SI(\scan_in[14] ));
 SDFHx1_ASAP7_75t_R flop_14_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_14_1_qn),
    .SE(scan_en),
    .SI(flop_14_0_qn));
 SDFHx1_ASAP7_75t_R flop_14_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_14_2_qn),
    .SE(scan_en),
    .SI(flop_14_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_14 (.A(flop_14_2_qn),
    .Y(\scan_out[14] ));
 SDFHx1_ASAP7_75t_R flop_15_0 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_15_0_qn),
    .SE(scan_en),
    .SI(\scan_in[15] ));
 SDFHx1_ASAP7_75t_R flop_15_1 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_15_1_qn),
    .SE(scan_en),
    .SI(flop_15_0_qn));
 SDFHx1_ASAP7_75t_R flop_15_2 (.CLK(scan_clk),
    .D(1'b0),
    .QN(flop_15_2_qn),
    .SE(scan_en),
    .SI(flop_15_1_qn));
 BUFx2_ASAP7_75t_R scan_out_buffer_15 (.A(flop_15_2_qn),
    .Y(\scan_out[15] ));
endmodule
