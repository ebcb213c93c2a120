# ------------------------------------------------------------------
# report_timing.tcl: one mode at one corner on a saved stage
# ------------------------------------------------------------------

set stage  $::env(PNR_STAGE)
set mode   $::env(PNR_MODE)
set corner $::env(PNR_CORNER)
set stage_corners [list $corner]
source flow/setup.tcl
set modes [list $mode]
load_stage $stage

# Wires as the stage knows them: placed, globally routed or extracted
set parasitics [dict get {
  placement      {estimate_parasitics -placement}
  global_routing {estimate_parasitics -global_routing}
  extraction     {extract_parasitics -for_timing}
} $::env(PNR_PARASITICS)]
if {$::env(PNR_PARASITICS) eq "extraction"} {
  lappend parasitics -ext_model_file $platform/rcx_patterns.rules
}
set propagated [expr {$stage ni {place}}]
if {$propagated} {
  set ::clock_tree_built 1
}
read_modes $parasitics

set name ${stage}_${mode}_$corner
set report [open $build_dir/timing_$name.rpt w]
puts $report "stage $stage, mode $mode, corner $corner, wires $::env(PNR_PARASITICS)"
puts $report [format "%-24s %.1f" setup_wns_ps [worst_slack -max]]
puts $report [format "%-24s %.1f" setup_tns_ps [total_negative_slack -max]]
puts $report [format "%-24s %.1f" hold_wns_ps [worst_slack -min]]
puts $report [format "%-24s %.1f" hold_tns_ps [total_negative_slack -min]]

# Worst paths, with derates
report_checks -path_delay max -group_path_count 20 -format end > $build_dir/timing_${name}_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end >> $build_dir/timing_${name}_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 \
  > $build_dir/timing_${name}_worst.rpt
report_checks -path_delay min -digits 1 >> $build_dir/timing_${name}_worst.rpt
report_failing_paths -format tsv -max_count 200 -file $build_dir/timing_${name}_failing.tsv

# Insertion delay and skew of the mode's clock, from the PLL pin to every
# register and macro clock pin behind the core trunk, on late arrivals
# without the OCV derates. Skew is taken over all of them, so it bounds
# the skew of any pair.
if {$propagated && $mode ne "shift"} {
  unset_timing_derate
  set mode_clock [dict get {full clk_pll_a derated clk_pll_b} $mode]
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
      lassign $sink inst_name pin_name macro
      if {($kind eq "macros") != $macro} {
        continue
      }
      set pin [get_pins -quiet $inst_name/$pin_name]
      if {[llength $pin] != 1 || (!$macro && ![get_property $pin is_register_clock])} {
        continue
      }
      set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
      set earliest [expr {min($earliest, [get_property $pin arrival_max_rise])}]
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
  report_clock_skew -clocks $mode_clock > $build_dir/timing_${name}_skew.rpt
  report_clock_latency -clocks $mode_clock >> $build_dir/timing_${name}_skew.rpt
}
close $report
