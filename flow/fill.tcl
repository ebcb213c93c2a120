# ------------------------------------------------------------------
# fill.tcl: filler cells in the free sites
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage detailed_route

# Plain fillers only: decaps added after routing can break spacing to
# the wires around them
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement

save_stage fill
