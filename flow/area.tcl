# ------------------------------------------------------------------
# area.tcl: synthesized cell, macro and scan flop report
# ------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_settings.tcl

read_verilog $netlist
link_design lre_top

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

set cell_area   0.0
set macro_area  0.0
set cell_count  0
set macro_count 0
set swaps [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cell_count

  # Flops that the scan stage will swap for their scan twins
  set name [$master getName]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor] && ![excluded [$inst getName]]} {
    dict incr swaps "$name SDFHx${drive}_ASAP7_75t_$flavor"
  }
}

set report [open $build_dir/synth_area.rpt w]
puts $report [format "%-24s %.1f" standard_cell_area_um2 $cell_area]
puts $report [format "%-24s %d"   standard_cells $cell_count]
puts $report [format "%-24s %.1f" macro_area_um2 $macro_area]
puts $report [format "%-24s %d"   macros $macro_count]
dict for {pair count} $swaps {
  puts $report [format "%-24s %-24s %-24s %d" scan_swap {*}$pair $count]
}
close $report
