# ------------------------------------------------------------------
# detailed_route.tcl: detailed routing on the global guides
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
load_stage antenna

set ::clock_tree_built 1
read_modes

set drc_file $build_dir/detailed_route_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -verbose 1

set violations [detailed_route_num_drvs]
puts "detailed route violations: $violations"
set faults [check_wiring]
puts "wiring faults: $faults"

save_stage detailed_route

if {$violations > 0 || $faults > 0} {
  error "detailed routing left $violations violations and $faults wiring faults, see $drc_file"
}
