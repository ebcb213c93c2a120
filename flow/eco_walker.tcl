# ------------------------------------------------------------------
# eco_walker.tcl: walker logic change on the routed start database
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
source flow/pin_strips.tcl
read_db $::env(ECO_START_DIR)/final.odb

set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Start cells held in place
# ------------------------------------------------------------------

remove_fillers

set start_status [dict create]
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
set start_nets [$block getNets]

# The same reserve on M2 and M3 as the start's global route
set_global_routing_layer_adjustment M2-M3 0.15
set_global_routing_layer_adjustment M4-M7 0.0
global_route -start_incremental

# ------------------------------------------------------------------
# New logic
# ------------------------------------------------------------------

# Cells, nets and the changed registers' data pins, from flow/eco_walker.py
source $::env(ECO_EDITS)
puts "eco: [llength $eco_cells] cells and [llength $eco_nets] nets added, [llength $eco_registers] registers rewired"

# Start cells and nets are held by dont_touch from here on, so that
# sizing and buffering reach only the new cells and the nets they drive
foreach inst [$block getInsts] {
  if {[dict exists $start_status [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $start_nets {
  $net setDoNotTouch 1
}

# Each new cell starts at the weighted mean of the cells it connects to,
# start cells at their places and new cells at the last estimate; a few
# rounds settle the chains of new cells between the registers. Nets of
# more than eight pins are left out, so that the select of the 32 data
# pins does not draw their cells away from the registers, and start
# cells weigh twice, so that each data pin's cell stands beside its
# register and the frozen logic that feeds it.
set spread_limit 8

proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins [$net getITerms]
    if {[llength $pins] > $::spread_limit} {
      continue
    }
    foreach other $pins {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set core [$block getCoreArea]
set estimate [dict create]
foreach inst $eco_cells {
  dict set estimate $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}
for {set round 0} {$round < 12} {incr round} {
  foreach inst $eco_cells {
    set sum_x 0
    set sum_y 0
    set weight 0
    foreach other [neighbours $inst] {
      if {[dict exists $estimate $other]} {
        lassign [dict get $estimate $other] x y
        set share 1
      } else {
        lassign [centre $other] x y
        set share 2
      }
      incr sum_x [expr {$share * $x}]
      incr sum_y [expr {$share * $y}]
      incr weight $share
    }
    if {$weight > 0} {
      dict set estimate $inst [list [expr {$sum_x / $weight}] [expr {$sum_y / $weight}]]
    }
  }
}
dict for {inst location} $estimate {
  lassign $location x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

global_connect
detailed_placement
check_placement

# ------------------------------------------------------------------
# Touched nets
# ------------------------------------------------------------------

# Every net on a new or changed pin loses its wires, so that the router
# connects it afresh; the rest keep theirs
proc touched_nets {insts} {
  set touched [dict create]
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}

proc new_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $::start_status [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ------------------------------------------------------------------
# Timing through the new logic on global routes
# ------------------------------------------------------------------

proc report_new_logic {tag} {
  set nets [get_nets eco1_net_*]
  foreach {scene kind} {full_slow max derated_slow max shift_slow max full_fast min derated_fast min shift_fast min} {
    set file $::build_dir/eco_paths_${tag}_$scene.rpt
    report_checks -path_delay $kind -through $nets -scene $scene -group_path_count 5 \
      -fields {fanout cap slew} -digits 1 > $file
    puts [format "eco: %s %s %s slack through the new logic %.1f ps" $tag $scene \
      [expr {$kind eq "max" ? "setup" : "hold"}] [eco_worst_slack $kind $nets $scene]]
  }
}

proc eco_worst_slack {kind nets scene} {
  set paths [find_timing_paths -path_delay $kind -through $nets -scene $scene]
  if {[llength $paths] == 0} {
    error "eco: no $kind path through the new logic in $scene"
  }
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The registers' former data nets lose their wires to the data pins too
set touched [touched_nets [concat $eco_cells $eco_registers]]
foreach net $eco_old_data_nets {
  dict set touched [$net getName] $net
}
set dangling 0
foreach net $eco_old_data_nets {
  if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
    incr dangling
  }
}
puts "eco: [dict size $touched] nets touched, $dangling former data nets left without a load"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

read_modes {estimate_parasitics -global_routing}
report_new_logic placed

# ------------------------------------------------------------------
# Repair of the new logic alone
# ------------------------------------------------------------------

# The margins are those of the start's global route and ECO stages
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 12
detailed_placement
check_placement
set added [new_insts]
foreach net [dict values [touched_nets [concat $added $eco_registers]]] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_new_logic repaired
report_scenes $build_dir/eco_scenes_global_route.rpt

dict for {name status} $start_status {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: start cell $name is gone"
  }
  $inst setPlacementStatus $status
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
write_db $build_dir/eco_place.odb

# ------------------------------------------------------------------
# Routing of the touched nets
# ------------------------------------------------------------------

set pin_strips [block_pin_strips]
set drc_file $build_dir/eco_drc.rpt
detailed_route \
  -output_drc $drc_file \
  -bottom_routing_layer M2 \
  -top_routing_layer M7 \
  -droute_end_iter 64 \
  -verbose 1
free_pin_strips $pin_strips

lassign [count_routing_faults $drc_file] violations faults
write_db $build_dir/eco_route.odb
if {$violations > 0 || $faults > 0} {
  error "the ECO's routing left $violations violations and $faults wiring faults, see $drc_file"
}

# ------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------

set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

set added [new_insts]
set report [open $build_dir/eco_cells.rpt w]
foreach inst $added {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} {
    continue
  }
  lassign [centre $inst] x y
  puts $report [format "%-28s %-24s %9.3f %9.3f" [$inst getName] $master [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report

save_stage fill
