# ------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of lre_top at the slow corner
# ------------------------------------------------------------------

# Words: output folder, thread count, SDC file, then the RTL files in order
set out_dir  [lindex $argv 0]
set threads  [lindex $argv 1]
set sdc_file [lindex $argv 2]
set rtl      [lrange $argv 3 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set macros  {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}

set_thread_count $threads

# ==================================================================
# Libraries
# ==================================================================

# RVT first: it sets the units and alone gives the flip-flops, latches and
# clock gates. LVT and SLVT add combinational cells only.
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro $macros {
  read_liberty $lib_dir/$macro.lib
}

# Platform list, and DFFHQx4, which has no scan twin
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# ==================================================================
# Design
# ==================================================================

# Registers keep their RTL names and count for the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top lre_top {*}$rtl
link_design lre_top

read_sdc -read_dir [file dirname $sdc_file] -read_dir /opt/signoff $sdc_file

# ==================================================================
# Synthesis
# ==================================================================

synthesize -stages $out_dir/stages

write_netlist $out_dir/lre_top.v

# ==================================================================
# Reports
# ==================================================================

report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 -format full > $out_dir/timing.txt
report_wns >> $out_dir/timing.txt
report_tns >> $out_dir/timing.txt

# Cell counts: total, registers, macros, threshold flavours, and
# registers by unit (logic cells carry no unit in their names)
set total       0
set registers   0
set macro_count 0
set buffers     0
array set flavour {R 0 L 0 SL 0}
array set unit_registers {}
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  incr total
  if {$master in $macros} {
    incr macro_count
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    incr flavour($vt)
  }
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  }
  if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
    incr registers
    set unit top
    regexp {^(?:g_slice\[[0-9]+\]\.)?(u_[a-z_]+)} [get_full_name $cell] -> unit
    incr unit_registers($unit)
  }
}

set report [open $out_dir/cell_counts.txt w]
set cells [expr {$total - $macro_count}]
puts $report [format "%-24s %8d" "cells, macros excluded" $cells]
puts $report [format "%-24s %8d" "registers" $registers]
puts $report [format "%-24s %8d" "buffers" $buffers]
puts $report [format "%-24s %8d" "macros" $macro_count]
foreach vt {R L SL} {
  puts $report [format "%-24s %8d  %5.1f%%" "flavour $vt" $flavour($vt) \
    [expr {100.0 * $flavour($vt) / max($cells, 1)}]]
}
puts $report ""
puts $report [format "%-24s %8s" "unit" "registers"]
foreach unit [lsort [array names unit_registers]] {
  puts $report [format "%-24s %8d" $unit $unit_registers($unit)]
}
close $report
