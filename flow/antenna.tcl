# ------------------------------------------------------------------
# antenna.tcl: antenna check and repair on global routes
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage global_route
flow_settings

# The kit's technology LEF has no antenna rules, so the repair is
# expected to find nothing; the step stays so that a later LEF is heard
set violations [check_antennas -report_file $build_dir/antenna_before.rpt]
puts "antenna violations before repair: $violations"
if {$violations > 0} {
  repair_antennas -jumper_only -ratio_margin 10
  detailed_placement
  check_placement
}
set violations [check_antennas -report_file $build_dir/antenna.rpt]
puts "antenna violations after repair: $violations"

save_stage antenna
