# ------------------------------------------------------------------
# detailed_route.tcl: detailed routing on the global guides
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
source flow/pin_strips.tcl
load_stage antenna

set ::clock_tree_built 1
read_modes

# ------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------

# M5 stays off the register file pin edges while the router runs
set pin_strips [block_pin_strips]
set drc_file $build_dir/detailed_route_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -verbose 1

free_pin_strips $pin_strips

lassign [count_routing_faults $drc_file] violations faults
save_stage detailed_route

if {$violations > 0 || $faults > 0} {
  error "detailed routing left $violations violations and $faults wiring faults, see $drc_file"
}
