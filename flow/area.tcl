# ------------------------------------------------------------------
# area.tcl: synthesized cell and macro area report
# ------------------------------------------------------------------

source flow/setup.tcl

read_verilog $netlist
link_design lre_top

set cell_area  0.0
set macro_area 0.0
set cell_count 0
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

set report [open $build_dir/synth_area.rpt w]
puts $report [format "%-24s %.1f" standard_cell_area_um2 $cell_area]
puts $report [format "%-24s %d"   standard_cells $cell_count]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %d"   macros $macro_count]
close $report
