# ------------------------------------------------------------------
# clock_tree_long_branch.sdc: PLL A clock for the late-branch case
# ------------------------------------------------------------------

create_clock -name clk_pll_a -period 833.3 [get_ports clk_pll_a]
