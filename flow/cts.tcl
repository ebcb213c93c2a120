# ------------------------------------------------------------------
# cts.tcl: constraints on the built tree, setup and hold repair
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
load_stage clock_tree

# The port budgets follow the tree: with the tree built, each mode's
# constraints measure the mean register arrival and propagate clocks
set ::clock_tree_built 1
read_modes

estimate_parasitics -placement
repair_timing -setup -setup_margin 10
detailed_placement

# Hold at both corners in every mode, shift paths included
estimate_parasitics -placement
repair_timing -hold -hold_margin 5
detailed_placement
check_placement

estimate_parasitics -placement
report_scenes $build_dir/cts_scenes.rpt
report_design_area
report_cell_usage -file $build_dir/cts_cells.json -stage cts

save_stage cts
