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

# Sign-off reads hold about 2 ps below this extraction, and flat timing
# of the chip reads a block's hold 4 to 6 ps worse than the block alone,
# so 12 ps is kept in hand for the top
set hold_margin 12

# ------------------------------------------------------------------
# Forwarded clock tap
# ------------------------------------------------------------------

# The neighbours clock their port registers from core_clk_out, and the
# port budgets count from the mean clock arrival at the engine's own
# port registers. The port buffer of core_clk_out is therefore moved to
# the core tree net whose arrival brings the pin nearest that mean, at
# SS and full rate on the extracted wires. Only drivers within
# tap_reach um of the buffer are taken, and their wire to it is priced
# per um as the present tap's wire is.
set tap_reach      100.0
set tap_buffer     BUFx4f_ASAP7_75t_SL

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc port_register_clock_pins {} {
  set inputs  [get_ports -filter {direction == input} {fg_* mem_*}]
  set outputs [get_ports -filter {direction == output} {fg_* mem_*}]
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -endpoints_only] [get_fanin -to $outputs -startpoints_only]] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[get_property $clock_pin is_register_clock]} {
        dict set found [get_full_name $clock_pin] $clock_pin
      }
    }
  }
  if {[dict size $found] == 0} {
    error "no port registers found"
  }
  return [dict values $found]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  set dbu [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Returns the nets whose pins changed
proc tap_forwarded_clock {} {
  set block [ord::get_db_block]
  set_mode full
  set port_net [[$block findBTerm core_clk_out] getNet]
  set buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq ""} {
    error "core_clk_out has no driving cell"
  }
  # The port's 10 fF load is given a clock buffer of the tree's kind
  if {[[$buffer getMaster] getName] ne $::tap_buffer} {
    $buffer swapMaster [[ord::get_db] findMaster $::tap_buffer]
    $buffer setPlacementStatus PLACED
  }
  set buffer_input [$buffer findITerm A]
  set old_net [$buffer_input getNet]
  set buffer_pin [get_pins [$buffer getName]/A]
  set port_arrival [get_property [get_ports core_clk_out] arrival_max_rise]
  set input_arrival [get_property $buffer_pin arrival_max_rise]
  set target [mean_arrival [port_register_clock_pins]]
  lassign [inst_centre $buffer] buffer_x buffer_y
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set old_driver [$iterm getInst]
    }
  }
  lassign [inst_centre $old_driver] x y
  set old_distance [expr {max(abs($x - $buffer_x) + abs($y - $buffer_y), 1.0)}]
  set old_wire [expr {$input_arrival - [get_property [get_pins [$old_driver getName]/Y] arrival_max_rise]}]
  set wire_delay [expr {max($old_wire / $old_distance, 0.05)}]
  puts [format "eco: core_clk_out at %.1f ps, port registers' mean %.1f ps, tapped from %s" \
    $port_arrival $target [$old_net getName]]

  # Core tree nets behind the mux output
  set root [[[$block findInst u_clk_mux.u_core_test_mux.u_mux] findITerm Y] getNet]
  set pending [list $root]
  set best ""
  set best_error [expr {abs($port_arrival - $target)}]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]] || $inst eq $buffer} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend pending $output
      if {[regexp {^INV} [[$inst getMaster] getName]]} {
        continue
      }
      lassign [inst_centre $inst] x y
      set distance [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]
      if {$distance > $::tap_reach} {
        continue
      }
      set estimate [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] \
                          + $distance * $wire_delay + $port_arrival - $input_arrival}]
      if {abs($estimate - $target) < $best_error} {
        set best $output
        set best_error [expr {abs($estimate - $target)}]
      }
    }
  }
  if {$best eq "" || $best eq $old_net} {
    puts "eco: core_clk_out keeps its tap"
    return {}
  }
  $buffer_input disconnect
  $buffer_input connect $best
  puts [format "eco: core_clk_out tapped from %s, about %.1f ps from the mean, wires at %.3f ps an um" \
    [$best getName] $best_error $wire_delay]
  return [list $old_net $best]
}

# ------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------

# Setup repair in placement can take out the buffer that placement put
# at an input and join the port straight to logic, as it did to twelve
# fg_req_* inputs in r14. Each signal port keeps a buffer or inverter
# as its only cell, so a port whose net reaches another cell gets a
# buffer again. Clock ports are buffered in placement, and the test
# controls are held by case analysis in every mode, so neither switches.
set port_buffer BUFx4f_ASAP7_75t_SL
set held_ports  {scan_en test_mode}

proc buffer_bare_ports {} {
  set block [ord::get_db_block]
  set steady_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set steady_ports [get_full_name $source] 1
    }
  }
  foreach port $::held_ports {
    dict set steady_ports $port 1
  }
  set buffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set port [$bterm getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $steady_ports $port]} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    regsub -all {[^A-Za-z0-9_]+} $port _ base
    insert_buffer -net [get_nets -of_objects [get_ports $port]] -buffer_cell $::port_buffer \
      -buffer_name ${base}_port_buffer -net_name ${base}_port_buffered
    lappend buffered $port
  }
  puts "eco: [llength $buffered] ports buffered again: $buffered"
  return [llength $buffered]
}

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
  set tapped [tap_forwarded_clock]
  buffer_bare_ports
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
  foreach net $tapped {
    dict set touched_nets [$net getName] $net
  }
  incr changed [expr {[llength $tapped] > 0}]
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
