# ------------------------------------------------------------------
# report_arcs.tcl: XOR and XNOR arcs at every corner
# ------------------------------------------------------------------

# Design and libraries
# A case netlist comes with one Liberty file a corner and is read on its
# own. Otherwise the final database is read as the final stage reads it.
set stage_corners {slow fast}
if {[info exists ::env(ARCS_NETLIST)]} {
  foreach corner $stage_corners {
    set corner_libs($corner) [list $::env(ARCS_LIBERTY_[string toupper $corner])]
    read_liberty $corner_libs($corner)
  }
  read_verilog $::env(ARCS_NETLIST)
  link_design $::env(ARCS_TOP)
  foreach corner $stage_corners {
    define_scene case_$corner -liberty $corner_libs($corner)
  }
} else {
  source flow/setup.tcl
  set modes {full}
  load_stage final
  set ::clock_tree_built 1
  read_modes [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]
}

set report [open $::env(ARCS_REPORT) w]
set misses 0

proc miss {text} {
  puts $::report "miss    $text"
  incr ::misses
}

proc group_name {from to when} {
  if {$when eq ""} {
    return "$from -> $to"
  }
  return "$from -> $to when $when"
}

# Scenes, named mode_corner
set scenes {}
foreach scene [get_scenes] {
  lappend scenes [list $scene [get_name $scene] [lindex [split [get_name $scene] _] end]]
}

# ------------------------------------------------------------------
# Groups of each corner's view
# ------------------------------------------------------------------

# The netlist's cells carry the groups of the first view read. Where a
# later corner's view lacks one of them, that corner is timed from the
# first view's tables, which counts as a miss. A group that only a later
# view has is passed by: its pin pair is still timed by the other groups
# at that corner, so it is listed and not counted.
set instances {}
foreach cell [get_cells -hier -filter "ref_name =~ X*OR2*"] {
  dict lappend instances [get_property $cell ref_name] $cell
}
if {[dict size $instances] == 0} {
  miss "no XOR or XNOR cell in the netlist"
}

dict for {master cells} $instances {
  puts $report [format "cell    %-22s %6d instances" $master [llength $cells]]
  set timed {}
  foreach pin [get_pins -of_objects [lindex $cells 0] -filter "direction == input"] {
    foreach edge [get_timing_edges -from $pin] {
      lappend timed [group_name [get_property $pin lib_pin_name] \
                       [get_property [get_property $edge to_pin] lib_pin_name] [$edge cond]]
    }
  }
  foreach corner $stage_corners {
    set view {}
    foreach lib_cell [get_lib_cells */$master] {
      if {[get_property $lib_cell filename] ni $corner_libs($corner)} {
        continue
      }
      foreach arc_set [get_timing_edges -of_objects $lib_cell] {
        lappend view [group_name [[$arc_set from] name] [[$arc_set to] name] [$arc_set when]]
      }
    }
    if {[llength $view] == 0} {
      miss "$master: no $corner view"
      continue
    }
    foreach group $timed {
      if {$group ni $view} {
        miss "$master $group: no $corner group, timed from another corner"
      }
    }
    foreach group $view {
      if {$group ni $timed} {
        puts $report "unused  $master $group: $corner group passed by"
      }
    }
  }
}

# ------------------------------------------------------------------
# Arc delays of every instance
# ------------------------------------------------------------------

# Each input must reach the output on both of its edges, with a delay
# at every scene. The first instance of each master is listed in ps.
set header [format "%-22s %-10s %-16s %-12s" cell instance group arc]
foreach scene $scenes {
  set corner [lindex $scene 2]
  append header [format " %9s %9s" ${corner}_min ${corner}_max]
}
puts $report "\n$header"
set arc_count 0
dict for {master cells} $instances {
  set listed [lindex $cells 0]
  foreach cell $cells {
    set name [get_full_name $cell]
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      set pin_name [get_property $pin lib_pin_name]
      set edges [get_timing_edges -from $pin]
      if {[llength $edges] == 0} {
        miss "$name/$pin_name: no arc"
        continue
      }
      set transitions {}
      foreach edge $edges {
        set group [group_name $pin_name [get_property [get_property $edge to_pin] lib_pin_name] [$edge cond]]
        foreach arc [$edge timing_arcs] {
          set transition "[$arc from_edge_name] -> [$arc to_edge_name]"
          lappend transitions $transition
          set line [format "%-22s %-10s %-16s %-12s" $master $name $group $transition]
          foreach scene $scenes {
            lassign $scene scene_object scene_name
            foreach min_max {min max} {
              set delay [$edge arc_delay $arc $scene_object $min_max]
              if {![string is double -strict $delay] || $delay <= 0.0 || $delay > 1e-6} {
                miss "$name $group $transition: no $min_max delay at $scene_name"
                append line [format " %9s" -]
              } else {
                append line [format " %9.2f" [expr {$delay * 1e12}]]
              }
            }
          }
          incr arc_count
          if {$cell eq $listed} {
            puts $report $line
          }
        }
      }
      foreach transition {{rise -> rise} {rise -> fall} {fall -> rise} {fall -> fall}} {
        if {$transition ni $transitions} {
          miss "$name/$pin_name: no $transition arc"
        }
      }
    }
  }
}

puts $report "\n[dict size $instances] masters, $arc_count arcs, $misses misses"
close $report
puts "report_arcs: $arc_count arcs, $misses misses"
if {$misses > 0} {
  exit 1
}
