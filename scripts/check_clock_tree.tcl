# ------------------------------------------------------------------
# check_clock_tree.tcl: core clock insertion delay and skew
# ------------------------------------------------------------------

# Run as: CLOCK_DEF=F CLOCK_MODE=full CLOCK_SDC=F [CLOCK_SPEF=F]
#   openroad -exit scripts/check_clock_tree.tcl
# Exits 1 on a miss and 2 when the check cannot run.
#
# Seen to fail on tests/cases/clock_tree_long_branch.def, whose late
# branch of 23 buffers gives about 860 ps of insertion and 710 ps of skew:
#   make -f scripts/checks.mk check-clock-tree-case

set insertion_limit 380.0
set skew_limit      60.0

proc give_up {message} {
  puts "check_clock_tree: ERROR: $message"
  exit 2
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    give_up "$name is not set"
  }
  return $default
}

set def_file  [setting CLOCK_DEF]
set mode      [setting CLOCK_MODE]
set sdc_file  [setting CLOCK_SDC]
set spef_file [setting CLOCK_SPEF none]
set root_pin  [setting CLOCK_ROOT u_clk_mux.u_core_test_mux.u_mux/Y]
set sources   {full clk_pll_a derated clk_pll_b}
if {![dict exists $sources $mode]} {
  give_up "unknown functional mode $mode"
}
set source    [dict get $sources $mode]
set platform  [setting FLOW_HOME]/platforms/asap7

foreach file [list $def_file $sdc_file] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}
if {$spef_file ne "none" && ![file readable $spef_file]} {
  give_up "cannot read $spef_file"
}

if {[catch {

  # ------------------------------------------------------------------
  # Views at SS
  # ------------------------------------------------------------------

  # Cell libraries go first, because the first one read sets the time
  # unit (ps) that the constraints are written in
  set macros {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # ------------------------------------------------------------------
  # Layout, constraints and parasitics
  # ------------------------------------------------------------------

  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  if {$spef_file ne "none"} {
    read_spef $spef_file
    set parasitics "SPEF"
  } else {
    # Clock nets are routed on M5 and above, so their estimate takes M5
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }

  # ------------------------------------------------------------------
  # Sinks of the core tree
  # ------------------------------------------------------------------

  # Clock gates end a fanout search at their clock pin, so the search
  # starts again from each gate's output
  set roots [get_pins $root_pin]
  if {[llength $roots] != 1} {
    error "no root pin $root_pin"
  }
  set registers {}
  set macro_pins {}
  set others {}
  while {[llength $roots]} {
    set root  [lindex $roots 0]
    set roots [lrange $roots 1 end]
    foreach pin [get_fanout -from $root -flat -endpoints_only] {
      set cell [get_property [get_cells -of_objects $pin] ref_name]
      if {[lsearch -exact $macros $cell] >= 0} {
        lappend macro_pins $pin
      } elseif {[string match ICG* $cell]} {
        lappend roots [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
      } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
      } else {
        lappend others $pin
      }
    }
  }

  # Every macro clock pin must hang on the core tree
  set macro_clock_count 0
  foreach inst [get_cells -hierarchical *] {
    set cell [get_property $inst ref_name]
    if {[lsearch -exact $macros $cell] >= 0} {
      incr macro_clock_count [llength [get_pins -of_objects $inst -filter "is_clock == 1"]]
    }
  }
  if {$macro_clock_count == 0} {
    puts "check_clock_tree: note: the layout has no macro clock pins"
  }

  # ------------------------------------------------------------------
  # Arrivals
  # ------------------------------------------------------------------

  # Insertion and skew are judged on the SS arrivals without the mode's
  # OCV derates; the latest derated arrival is shown beside them
  proc arrivals {pins} {
    set latest   -1e9
    set earliest  1e9
    set latest_pin   ""
    set earliest_pin ""
    set unclocked {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend unclocked [get_full_name $pin]
        continue
      }
      if {$arrival > $latest} {
        set latest $arrival
        set latest_pin [get_full_name $pin]
      }
      if {$arrival < $earliest} {
        set earliest $arrival
        set earliest_pin [get_full_name $pin]
      }
    }
    return [list $latest $latest_pin $earliest $earliest_pin $unclocked]
  }

  set sinks [concat $registers $macro_pins]
  set derated_max [lindex [arrivals $sinks] 0]
  unset_timing_derate
  lassign [arrivals $sinks] late_max worst_pin late_min best_pin unclocked

} message]} {
  give_up $message
}

# ------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------

set failures {}
if {[llength $registers] == 0} {
  lappend failures "no register clock pin found behind $root_pin"
}
if {[llength $macro_pins] != $macro_clock_count} {
  lappend failures "[llength $macro_pins] of $macro_clock_count macro clock pins are on the core tree"
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] sinks have no arrival of $source, first [lindex $unclocked 0]"
}

if {[llength $failures] == 0} {
  set skew [expr {$late_max - $late_min}]
  puts ""
  puts "Core clock tree, mode $mode, source $source, SS, $parasitics"
  puts [format "  %-24s %8d" "register clock pins" [llength $registers]]
  puts [format "  %-24s %8d" "macro clock pins" [llength $macro_pins]]
  puts [format "  %-24s %8d" "other endpoints" [llength $others]]
  foreach pin [lrange $others 0 4] {
    puts "    other endpoint [get_full_name $pin]"
  }
  puts ""
  puts [format "  %-20s %10s %10s  %s" figure "ps" "limit" "result"]
  set insertion_result [expr {$late_max <= $insertion_limit ? "pass" : "FAIL"}]
  set skew_result      [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
  puts [format "  %-20s %10.1f %10.1f  %s" "insertion max" $late_max $insertion_limit $insertion_result]
  puts [format "  %-20s %10.1f %10s  %s" "insertion min" $late_min "" ""]
  puts [format "  %-20s %10.1f %10s  %s" "insertion max, OCV" $derated_max "" ""]
  puts [format "  %-20s %10.1f %10.1f  %s" "skew" $skew $skew_limit $skew_result]
  puts ""
  puts "  latest sink   $worst_pin"
  puts "  earliest sink $best_pin"
  if {$insertion_result ne "pass"} {
    lappend failures [format "insertion delay %.1f ps over %.0f ps" $late_max $insertion_limit]
  }
  if {$skew_result ne "pass"} {
    lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
  }
}

foreach failure $failures {
  puts "check_clock_tree: FAIL ($mode): $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_clock_tree: PASS ($mode)"
exit 0
