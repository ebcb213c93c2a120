# ------------------------------------------------------------------
# clock_tree_long_branch.def: core tree with one late branch
# ------------------------------------------------------------------

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lre_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

COMPONENTS 27 ;
    - u_clk_mux.u_core_test_mux.u_mux AO22x2_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - early_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - late_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 100000 2160 ) N ;
    - delay_0 BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - delay_1 BUFx2_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - delay_2 BUFx2_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - delay_3 BUFx2_ASAP7_75t_R + PLACED ( 18000 2160 ) N ;
    - delay_4 BUFx2_ASAP7_75t_R + PLACED ( 22000 2160 ) N ;
    - delay_5 BUFx2_ASAP7_75t_R + PLACED ( 26000 2160 ) N ;
    - delay_6 BUFx2_ASAP7_75t_R + PLACED ( 30000 2160 ) N ;
    - delay_7 BUFx2_ASAP7_75t_R + PLACED ( 34000 2160 ) N ;
    - delay_8 BUFx2_ASAP7_75t_R + PLACED ( 38000 2160 ) N ;
    - delay_9 BUFx2_ASAP7_75t_R + PLACED ( 42000 2160 ) N ;
    - delay_10 BUFx2_ASAP7_75t_R + PLACED ( 46000 2160 ) N ;
    - delay_11 BUFx2_ASAP7_75t_R + PLACED ( 50000 2160 ) N ;
    - delay_12 BUFx2_ASAP7_75t_R + PLACED ( 54000 2160 ) N ;
    - delay_13 BUFx2_ASAP7_75t_R + PLACED ( 58000 2160 ) N ;
    - delay_14 BUFx2_ASAP7_75t_R + PLACED ( 62000 2160 ) N ;
    - delay_15 BUFx2_ASAP7_75t_R + PLACED ( 66000 2160 ) N ;
    - delay_16 BUFx2_ASAP7_75t_R + PLACED ( 70000 2160 ) N ;
    - delay_17 BUFx2_ASAP7_75t_R + PLACED ( 74000 2160 ) N ;
    - delay_18 BUFx2_ASAP7_75t_R + PLACED ( 78000 2160 ) N ;
    - delay_19 BUFx2_ASAP7_75t_R + PLACED ( 82000 2160 ) N ;
    - delay_20 BUFx2_ASAP7_75t_R + PLACED ( 86000 2160 ) N ;
    - delay_21 BUFx2_ASAP7_75t_R + PLACED ( 90000 2160 ) N ;
    - delay_22 BUFx2_ASAP7_75t_R + PLACED ( 94000 2160 ) N ;
    - u_regfile fakeregfile_128x64 + PLACED ( 40000 10000 ) N ;
END COMPONENTS

PINS 1 ;
    - clk_pll_a + NET clk_pll_a + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -36 0 ) ( 36 72 ) + PLACED ( 0 2200 ) N ;
END PINS

NETS 27 ;
    - clk_pll_a ( PIN clk_pll_a ) ( u_clk_mux.u_core_test_mux.u_mux A1 ) + USE SIGNAL ;
    - clk_core ( u_clk_mux.u_core_test_mux.u_mux Y ) ( early_flop CLK ) ( delay_0 A ) ( u_regfile rclk ) ( u_regfile wclk ) + USE CLOCK ;
    - delay_net_0 ( delay_0 Y ) ( delay_1 A ) + USE CLOCK ;
    - delay_net_1 ( delay_1 Y ) ( delay_2 A ) + USE CLOCK ;
    - delay_net_2 ( delay_2 Y ) ( delay_3 A ) + USE CLOCK ;
    - delay_net_3 ( delay_3 Y ) ( delay_4 A ) + USE CLOCK ;
    - delay_net_4 ( delay_4 Y ) ( delay_5 A ) + USE CLOCK ;
    - delay_net_5 ( delay_5 Y ) ( delay_6 A ) + USE CLOCK ;
    - delay_net_6 ( delay_6 Y ) ( delay_7 A ) + USE CLOCK ;
    - delay_net_7 ( delay_7 Y ) ( delay_8 A ) + USE CLOCK ;
    - delay_net_8 ( delay_8 Y ) ( delay_9 A ) + USE CLOCK ;
    - delay_net_9 ( delay_9 Y ) ( delay_10 A ) + USE CLOCK ;
    - delay_net_10 ( delay_10 Y ) ( delay_11 A ) + USE CLOCK ;
    - delay_net_11 ( delay_11 Y ) ( delay_12 A ) + USE CLOCK ;
    - delay_net_12 ( delay_12 Y ) ( delay_13 A ) + USE CLOCK ;
    - delay_net_13 ( delay_13 Y ) ( delay_14 A ) + USE CLOCK ;
    - delay_net_14 ( delay_14 Y ) ( delay_15 A ) + USE CLOCK ;
    - delay_net_15 ( delay_15 Y ) ( delay_16 A ) + USE CLOCK ;
    - delay_net_16 ( delay_16 Y ) ( delay_17 A ) + USE CLOCK ;
    - delay_net_17 ( delay_17 Y ) ( delay_18 A ) + USE CLOCK ;
    - delay_net_18 ( delay_18 Y ) ( delay_19 A ) + USE CLOCK ;
    - delay_net_19 ( delay_19 Y ) ( delay_20 A ) + USE CLOCK ;
    - delay_net_20 ( delay_20 Y ) ( delay_21 A ) + USE CLOCK ;
    - delay_net_21 ( delay_21 Y ) ( delay_22 A ) + USE CLOCK ;
    - delay_net_22 ( delay_22 Y ) ( late_flop CLK ) + USE CLOCK ;
    - loop_early ( early_flop QN ) ( early_flop D ) + USE SIGNAL ;
    - loop_late ( late_flop QN ) ( late_flop D ) + USE SIGNAL ;
END NETS

END DESIGN
