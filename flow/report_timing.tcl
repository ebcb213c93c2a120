# ------------------------------------------------------------------
# report_timing.tcl: worst paths of one mode on a saved stage
# ------------------------------------------------------------------

source flow/setup.tcl

set stage $::env(PNR_STAGE)
set mode  $::env(PNR_MODE)
set sdc_file $::env(PNR_MODE_SDC)

load_stage $stage
read_constraints
if {[info exists ::env(PNR_PROPAGATED)]} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set report [open $build_dir/timing_${stage}_$mode.rpt w]
puts $report "mode $mode, stage $stage, SDC $sdc_file"
puts $report [format "%-24s %.1f" worst_setup_slack_ps [sta::worst_slack -max]]
puts $report [format "%-24s %.1f" total_negative_slack_ps [sta::total_negative_slack -max]]
puts $report [format "%-24s %.1f" worst_hold_slack_ps [sta::worst_slack -min]]

# Insertion delay and skew of the mode's clock, from the PLL pin to every
# register and macro clock pin behind the core trunk. Skew is taken over
# all of them, so it bounds the skew of any pair.
if {[info exists ::env(PNR_PROPAGATED)]} {
  set mode_clock [dict get {full clk_pll_a derated clk_pll_b shift scan_clk} $mode]
  set block [ord::get_db_block]
  set pending [list [$block findNet clock_core_trunk]]
  set sinks {}
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend sinks [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] isBlock]]
      }
    }
  }
  set all_latest -1e9
  set all_earliest 1e9
  foreach kind {registers macros} {
    set latest -1e9
    set earliest 1e9
    set count 0
    foreach sink $sinks {
      lassign $sink name pin_name macro
      if {($kind eq "macros") != $macro} {
        continue
      }
      set pin [get_pins -quiet $name/$pin_name]
      if {[llength $pin] != 1 || ![get_property $pin is_register_clock] && !$macro} {
        continue
      }
      set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
      set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
      incr count
    }
    if {$count == 0} {
      error "no $kind found behind the core trunk"
    }
    puts $report [format "%-24s %d" ${kind}_on_$mode_clock $count]
    puts $report [format "%-24s %.1f" ${kind}_latest_ps $latest]
    puts $report [format "%-24s %.1f" ${kind}_earliest_ps $earliest]
    set all_latest   [expr {max($all_latest, $latest)}]
    set all_earliest [expr {min($all_earliest, $earliest)}]
  }
  puts $report [format "%-24s %.1f" insertion_delay_ps $all_latest]
  puts $report [format "%-24s %.1f" skew_ps [expr {$all_latest - $all_earliest}]]
  report_clock_skew -clocks $mode_clock > $build_dir/timing_${stage}_${mode}_skew.rpt
  report_clock_latency -clocks $mode_clock >> $build_dir/timing_${stage}_${mode}_skew.rpt
}
close $report
report_checks -path_delay max -group_path_count 5 -format end > $build_dir/timing_${stage}_${mode}_ends.rpt
report_checks -path_delay max -digits 1 > $build_dir/timing_${stage}_${mode}_worst.rpt
