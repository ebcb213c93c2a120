# ------------------------------------------------------------------
# check_clock_tree.tcl: core clock insertion delay and skew
# ------------------------------------------------------------------

# Run as: CLOCK_DEF=F CLOCK_MODE=full|derated CLOCK_SDC=F
#   [CLOCK_SPEF=F | CLOCK_PARASITICS=extract|placement]
#   openroad -exit scripts/check_clock_tree.tcl
# Exits 1 on a miss and 2 when the check cannot run. Seen to fail on
# the inputs in tests/cases/ named by the check-clock-tree-case target.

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
set platform  [setting FLOW_HOME]/platforms/asap7
set rules     [setting CLOCK_RULES $platform/rcx_patterns.rules]
set threads   [setting CLOCK_THREADS 4]
set sources   {full clk_pll_a derated clk_pll_b}
if {![dict exists $sources $mode]} {
  give_up "unknown functional mode $mode"
}
set source [dict get $sources $mode]

# Extracted wires unless a SPEF is given. The placement estimate is
# only for unrouted test inputs and is named in the table.
set parasitics [setting CLOCK_PARASITICS [expr {$spef_file ne "none" ? "spef" : "extract"}]]
if {$parasitics ni {spef extract placement}} {
  give_up "unknown parasitics $parasitics"
}
if {$parasitics eq "spef" && $spef_file eq "none"} {
  give_up "CLOCK_PARASITICS is spef but CLOCK_SPEF is not set"
}
set inputs [list $def_file $sdc_file]
if {$parasitics eq "spef"} {
  lappend inputs $spef_file
}
if {$parasitics eq "extract"} {
  lappend inputs $rules
}
foreach file $inputs {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

set_thread_count $threads

if {[catch {

  # ------------------------------------------------------------------
  # Views at SS
  # ------------------------------------------------------------------

  # Cell libraries go first, because the first one read sets the time
  # unit (ps) that the constraints are written in. The macros have a
  # typical view only.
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
  # Layout and constraints
  # ------------------------------------------------------------------

  read_def $def_file
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  set block [ord::get_db_block]

  # ------------------------------------------------------------------
  # Sinks behind the mux
  # ------------------------------------------------------------------

  # Walk the netlist from the mux output through repeaters and clock
  # gates. Every other input pin reached is a sink.
  lassign [split $root_pin /] root_inst_name root_term_name
  set root_inst [$block findInst $root_inst_name]
  if {$root_inst eq "NULL" || [$root_inst findITerm $root_term_name] eq "NULL"} {
    error "no root pin $root_pin"
  }
  set root_net [[$root_inst findITerm $root_term_name] getNet]
  if {$root_net eq "NULL"} {
    error "root pin $root_pin drives no net"
  }
  set tree_drivers [list $root_pin]
  set tree_nets {}
  set sink_pins {}
  set port_sinks {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach bterm [$net getBTerms] {
      lappend port_sinks [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set output ""
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [$inst findITerm GCLK]
      }
      if {$output eq ""} {
        lappend sink_pins [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[$output getNet] ne "NULL"} {
        lappend tree_drivers [$inst getName]/[[$output getMTerm] getName]
        lappend pending [$output getNet]
      }
    }
  }

  # Each sink is a register clock pin, a macro clock pin or something
  # else. The database keeps the layout's escapes (g_slice\[0\]) and the
  # timer drops them, so sinks are compared by the timer's names.
  set registers {}
  set macro_pins {}
  set others {}
  set found {}
  foreach name $sink_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      error "sink $name is not known to the timer"
    }
    dict set found [get_full_name $pin] 1
    set inst [$block findInst [file dirname $name]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins $pin
    } elseif {[get_property $pin is_register_clock]} {
      lappend registers $pin
    } else {
      lappend others $pin
    }
  }

  # Every macro clock pin must hang on the core tree
  set macro_clock_count 0
  set macros_off_tree {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -quiet -of_objects [get_cells -quiet [$inst getName]] -filter "is_clock == 1"] {
      incr macro_clock_count
      if {![dict exists $found [get_full_name $pin]]} {
        lappend macros_off_tree [get_full_name $pin]
      }
    }
  }

  # Registers that the PLL clock reaches ahead of the mux belong to the
  # mux itself; any other is a register off the core tree
  set ahead_of_mux {}
  set off_tree {}
  foreach pin [all_registers -clock $source -clock_pins] {
    set name [get_full_name $pin]
    if {[dict exists $found $name]} {
      continue
    }
    if {[regexp {^u_clk_mux[./]} $name]} {
      lappend ahead_of_mux $pin
    } else {
      lappend off_tree $name
    }
  }

  # ------------------------------------------------------------------
  # Parasitics
  # ------------------------------------------------------------------

  source $platform/setRC.tcl
  if {$parasitics eq "spef"} {
    read_spef $spef_file
    set parasitics_text "SPEF [file tail $spef_file]"
  } elseif {$parasitics eq "extract"} {
    foreach net $tree_nets {
      if {[$net getWire] eq "NULL"} {
        error "clock net [$net getName] has no routing to extract"
      }
    }
    # A net named like an instance makes the SPEF reader take the net's
    # nodes for pins of that instance and drop the net, so such nets are
    # renamed in memory first. The extractor leaves the timer without
    # parasitics until they are read back from its SPEF.
    foreach net [$block getNets] {
      if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename [$net getName]_net
      }
    }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules
    close [file tempfile extracted_spef .spef]
    write_spef $extracted_spef
    read_spef $extracted_spef
    file delete $extracted_spef
    set parasitics_text "extracted with [file tail $rules]"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics_text "placement estimate, not for sign-off"
  }

  # Every driver on the tree must carry parasitics
  close [file tempfile annotation_file]
  report_parasitic_annotation -report_unannotated > $annotation_file
  set handle [open $annotation_file]
  set unannotated {}
  foreach line [split [read $handle] "\n"] {
    dict set unannotated [string trim $line] 1
  }
  close $handle
  file delete $annotation_file
  foreach driver $tree_drivers {
    set driver [get_full_name [get_pins $driver]]
    if {[dict exists $unannotated $driver]} {
      error "tree driver $driver has no parasitics"
    }
  }

  # ------------------------------------------------------------------
  # Arrivals
  # ------------------------------------------------------------------

  # Rising-edge arrivals from the clock's source. Each sink must see the
  # mode's clock alone.
  proc arrivals {pins} {
    set values {}
    set foreign {}
    foreach pin $pins {
      set arrival [get_property $pin arrival_max_rise]
      set clocks  [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
      if {$clocks ne [list $::source] || ![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend foreign "[get_full_name $pin] ([join $clocks {, }])"
        continue
      }
      lappend values [list $arrival [get_full_name $pin]]
    }
    return [list [lsort -real -index 0 $values] $foreign]
  }

  # Latest and earliest of each group, falling edges less half a period
  proc measure {} {
    set figures {}
    lassign [arrivals [concat $::registers $::macro_pins]] sinks ::foreign
    if {[llength $sinks]} {
      dict set figures latest    [lindex $sinks end 0]
      dict set figures earliest  [lindex $sinks 0 0]
      dict set figures skew      [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
      dict set figures latest_pin   [lindex $sinks end 1]
      dict set figures earliest_pin [lindex $sinks 0 1]
    }
    dict set figures mux [get_property [get_pins $::root_pin] arrival_max_rise]
    set macros [lindex [arrivals $::macro_pins] 0]
    if {[llength $macros]} {
      dict set figures macro_latest   [lindex $macros end 0]
      dict set figures macro_earliest [lindex $macros 0 0]
    }
    set ahead [lindex [arrivals $::ahead_of_mux] 0]
    if {[llength $ahead]} {
      dict set figures ahead_latest [lindex $ahead end 0]
    }
    set fall -1e9
    foreach pin [concat $::registers $::macro_pins] {
      set fall [expr {max($fall, [get_property $pin arrival_max_fall])}]
    }
    dict set figures fall [expr {$fall - 0.5 * [get_property [get_clocks $::source] period]}]
    return $figures
  }

  # With the constraints' OCV derates, then without them
  set ocv [measure]
  unset_timing_derate
  set nominal [measure]

} message]} {
  give_up $message
}

# ------------------------------------------------------------------
# Table and verdict
# ------------------------------------------------------------------

# A script error here is no miss
if {[catch {

  set failures {}
  if {[llength $registers] == 0} {
    lappend failures "no register clock pin found behind $root_pin"
  }
  if {$macro_clock_count == 0} {
    lappend failures "the layout has no macro clock pins"
  }
  if {[llength $macros_off_tree]} {
    lappend failures "[llength $macros_off_tree] of $macro_clock_count macro clock pins are off the core tree, first [lindex $macros_off_tree 0]"
  }
  if {[llength $off_tree]} {
    lappend failures "[llength $off_tree] registers on $source are off the core tree, first [lindex $off_tree 0]"
  }
  if {[llength $foreign]} {
    lappend failures "[llength $foreign] sinks lack an arrival of $source alone, first [lindex $foreign 0]"
  }

  puts ""
  puts "Core clock tree, mode $mode, source $source, SS, $parasitics_text"
  puts [format "  %-34s %8d" "register clock pins" [llength $registers]]
  puts [format "  %-34s %8d" "macro clock pins" [llength $macro_pins]]
  puts [format "  %-34s %8d" "registers ahead of the mux" [llength $ahead_of_mux]]
  puts [format "  %-34s %8d" "other loads" [expr {[llength $others] + [llength $port_sinks]}]]
  foreach name [lrange [concat $port_sinks [lmap pin $others {get_full_name $pin}]] 0 4] {
    puts "    other load $name"
  }

  if {[llength $failures] == 0} {
    set insertion [dict get $ocv latest]
    set skew      [dict get $ocv skew]
    set insertion_result [expr {$insertion <= $insertion_limit ? "pass" : "FAIL"}]
    set skew_result      [expr {$skew <= $skew_limit ? "pass" : "FAIL"}]
    set rows [list \
      latest         "insertion, latest sink"             $insertion_limit $insertion_result \
      earliest       "insertion, earliest sink"           "" "" \
      skew           "skew"                               $skew_limit $skew_result \
      mux            "mux output"                         "" "" \
      macro_latest   "macro clock pins, latest"           "" "" \
      macro_earliest "macro clock pins, earliest"         "" "" \
      ahead_latest   "registers ahead of the mux, latest" "" "not judged" \
      fall           "falling edge, latest sink"          "" "not judged"]
    puts ""
    puts [format "  %-36s %8s %8s %8s  %s" "figure, ps from the PLL pin" OCV nominal limit result]
    foreach {key label limit result} $rows {
      if {[dict exists $ocv $key]} {
        puts [string trimright [format "  %-36s %8.1f %8.1f %8s  %s" $label [dict get $ocv $key] \
                [dict get $nominal $key] [expr {$limit eq "" ? "" : [format %.1f $limit]}] $result]]
      }
    }
    puts ""
    puts "  latest sink   [dict get $ocv latest_pin]"
    puts "  earliest sink [dict get $ocv earliest_pin]"
    if {$insertion_result ne "pass"} {
      lappend failures [format "insertion delay %.1f ps over %.0f ps" $insertion $insertion_limit]
    }
    if {$skew_result ne "pass"} {
      lappend failures [format "skew %.1f ps over %.0f ps" $skew $skew_limit]
    }
  }

} message]} {
  give_up $message
}

foreach failure $failures {
  puts "check_clock_tree: FAIL ($mode): $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "check_clock_tree: PASS ($mode)"
exit 0
