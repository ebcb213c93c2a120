# ------------------------------------------------------------------
# place.tcl: design repair, legal placement and setup repair
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage scan_stitch
read_constraints

# Lockup latches and scan-out buffers stand on their flops until here
global_placement -incremental -timing_driven -routability_driven -density 0.70

# scan_en is held at 0 by case analysis, so it breaks no slew or load
# limit: the fanout limit and -case_ports give it a buffer tree
estimate_parasitics -placement
buffer_ports -inputs -outputs

# The port buffering above leaves out clock inputs. The PLL and scan
# clocks enter mux cells straight from their pins, so each gets a buffer
# at the port; the mux path's budget in the specification holds it.
foreach port {clk_pll_a clk_pll_b scan_clk} {
  insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell BUFx4f_ASAP7_75t_SL \
    -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}
set_max_fanout 32 [current_design]
repair_design -slew_margin 10 -cap_margin 10 -case_ports
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement
check_placement

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_cell_usage -file $build_dir/place_cells.json -stage place

save_stage place
