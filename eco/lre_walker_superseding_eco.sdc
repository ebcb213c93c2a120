# ------------------------------------------------------------------
# lre_walker_superseding_eco.sdc: budget of the ECO logic, in ps
# ------------------------------------------------------------------

# The logic sits between the walker's registers in the core clock
# domain at full rate. On the routed start, the launching registers'
# outputs switch 160 ps after their clock pin with a 170 ps slew, and
# launch and capture clocks part by about 20 ps; setup, uncertainty and
# the wire to the data pins take about 100 ps. The frozen next state
# reaches the data pins 48 ps before setup at the latest (run r09, full
# rate at SS), so it is given a late arrival, and the select is built
# ahead of it.
create_clock -name clk_core -period 833.3

set_input_delay      180.0 -clock clk_core [all_inputs]
set_input_transition 170.0 [all_inputs]
set_input_delay      700.0 -clock clk_core [get_ports data*]
set_input_transition  40.0 [get_ports data*]
set_output_delay     100.0 -clock clk_core [all_outputs]
set_load               1.5 [all_outputs]
