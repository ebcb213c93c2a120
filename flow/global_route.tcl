# ------------------------------------------------------------------
# global_route.tcl: global routing and repair on routed estimates
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
load_stage cts

set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# Capacity kept back for the detailed router on M2 and M3, where pin
# access takes tracks. Above them the router gets every track: the die
# uses under 30% of them, and the few crowded places, at the walls of the
# slice rows, only passed a reserve there while real tracks were free.
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0

global_route -congestion_iterations 100 -allow_congestion -verbose

# ------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_scenes $build_dir/global_route_scenes_before.rpt

# scan_en's tree is under case analysis and is repaired only with
# -case_ports; the margins keep its slew within limit after extraction,
# where r05 had three enable pins 1% over
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -case_ports
repair_timing -setup -setup_margin 5
# Hold read 9 ps better here than on extracted wires at FF, so the
# margin covers that gap
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental

# The routes of record, judged afresh after the repair
set congestion_file $build_dir/global_route_congestion.rpt
file delete -force $congestion_file
global_route -congestion_iterations 100 -congestion_report_file $congestion_file -allow_congestion

estimate_parasitics -global_routing
check_placement
report_scenes $build_dir/global_route_scenes.rpt
report_design_area

save_stage global_route

# An overflow stops the flow here, with the database kept for a look
if {[file exists $congestion_file] && [file size $congestion_file] > 0} {
  error "global routing left overflow, see $congestion_file"
}
