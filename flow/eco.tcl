# ------------------------------------------------------------------
# eco.tcl: hold and slew repair on the routed database
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
source flow/pin_strips.tcl
load_stage detailed_route

set ::clock_tree_built 1
read_modes [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]
report_scenes $build_dir/eco_scenes_before.rpt

# ------------------------------------------------------------------
# Slack on extracted wires
# ------------------------------------------------------------------

set worst_setup 1e9
set worst_hold  1e9
foreach scene [get_scenes] {
  set name [get_name $scene]
  set worst_setup [expr {min($worst_setup, [worst_slack -max -scene $name])}]
  set worst_hold  [expr {min($worst_hold,  [worst_slack -min -scene $name])}]
}
puts [format "eco: worst setup %.1f ps, worst hold %.1f ps before repair" $worst_setup $worst_hold]

# Sign-off read hold within a picosecond or two of this extraction, so
# a small margin is kept in hand
set hold_margin 3

# ------------------------------------------------------------------
# Repair with the routed cells held in place
# ------------------------------------------------------------------

# Slew and load are repaired on the extracted wires with a 5% margin,
# the scan enable tree included: its pins passed the limit at global
# route and ended 0.2% over it after extraction in r06. Setup is left to
# the stages before routing, since a buffer that setup repair takes out
# would change nets that this script cannot find.
proc repair_routed {hold_margin worst_hold} {
  set block [ord::get_db_block]
  set placed_before [dict create]
  foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }

  global_route -start_incremental
  if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
  }

  # The timer gives a net held by case analysis no slew, so scan_en is
  # set free in every mode for the electrical repair, as sign-off
  # judges it
  foreach mode $::modes {
    set_mode $mode
    unset_case_analysis [get_ports scan_en]
  }
  set_mode [lindex $::modes 0]
  repair_design -slew_margin 5 -cap_margin 5 -case_ports
  detailed_placement

  # New and resized cells lose the wires on every net they touch, so that
  # the router connects them afresh
  set touched_nets [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed_before $name]} {
      lassign [dict get $placed_before $name] master status
      $inst setPlacementStatus $status
      if {$master eq [[$inst getMaster] getName]} {
        continue
      }
    }
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco: $changed cells added or resized, [dict size $touched_nets] nets rerouted"
  global_route -end_incremental
  if {$changed == 0} {
    return
  }

  # Routing of the touched nets
  set pin_strips [block_pin_strips]
  set drc_file $::build_dir/eco_drc.rpt
  detailed_route \
    -output_drc $drc_file \
    -bottom_routing_layer M2 \
    -top_routing_layer M7 \
    -droute_end_iter 64 \
    -verbose 1
  free_pin_strips $pin_strips

  lassign [count_routing_faults $drc_file] violations faults
  if {$violations > 0 || $faults > 0} {
    save_stage eco
    error "the ECO's routing left $violations violations and $faults wiring faults, see $drc_file"
  }
}

repair_routed $hold_margin $worst_hold
save_stage eco
