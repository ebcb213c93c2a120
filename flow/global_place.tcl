# ------------------------------------------------------------------
# global_place.tcl: timing-driven global placement
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage scan_swap
read_constraints

global_placement -timing_driven -routability_driven -density 0.70

save_stage global_place
