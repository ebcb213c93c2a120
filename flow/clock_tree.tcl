# ------------------------------------------------------------------
# clock_tree.tcl: core and fabric trees, trunk and macro taps
# ------------------------------------------------------------------

source flow/setup.tcl
source $build_dir/floorplan_geometry.tcl
load_stage place
read_constraints

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock roots at the mux outputs
# ------------------------------------------------------------------

proc mux_output_net {port} {
  set net [[$::block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^u_clk_mux[./]} [$inst getName]]} {
        return $inst
      }
    }
  }
  error "no clock mux cell on $port"
}

# The core tree is the net that reaches core_clk_out, the fabric tree the
# net behind the mux cell that hclk enters
proc driver_net_of_port {port} {
  set net [[$::block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
        if {[regexp {^u_clk_mux[./]} [$inst getName]]} {
          return $net
        }
        set net [[$inst findITerm A] getNet]
      }
    }
  }
  error "no clock mux output behind $port"
}

set core_net   [driver_net_of_port core_clk_out]
set fabric_mux [mux_output_net hclk]
set fabric_net ""
foreach iterm [$fabric_mux getITerms] {
  if {[$iterm isOutputSignal]} {
    set fabric_net [$iterm getNet]
  }
}
puts "clock roots: core [$core_net getName], fabric [$fabric_net getName]"

# ------------------------------------------------------------------
# Clock mux cells in SLVT
# ------------------------------------------------------------------

# The gates, the OR and the test muxes take about 130 ps of the
# insertion budget in RVT; their SLVT twins save a quarter of that
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^u_clk_mux[./]} [$inst getName]] && [regexp {^(ICG|OR|AO|BUF|INV)\w*_ASAP7_75t_R$} $master]} {
    set fast [$db findMaster [regsub {_R$} $master _SL]]
    if {$fast eq "NULL"} {
      error "no SLVT twin of $master"
    }
    $inst swapMaster $fast
  }
}

# ------------------------------------------------------------------
# Trunk from the mux to the centre of the slice rows
# ------------------------------------------------------------------

lassign [lindex $slice_sites 0] row_a_x row_a_y
lassign [lindex $slice_sites 8] row_b_x row_b_y
lassign $slice_strip strip_west strip_east
set row_centre_x [expr {($strip_west + $strip_east) / 2.0}]
set row_centre_y [expr {($row_a_y + $row_b_y + 33.6) / 2.0}]
set root_x [expr {[lindex $mux_location 0] + 3.0}]
set root_y [expr {[lindex $mux_location 1] + 1.0}]

set trunk_master [$db findMaster BUFx16f_ASAP7_75t_SL]
set tree_net  [odb::dbNet_create $block clock_core_tree]
set trunk_net [odb::dbNet_create $block clock_core_trunk]
foreach iterm [$core_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $tree_net
  }
}

proc trunk_buffer {name x y input output} {
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# The mux cell drives only the first trunk buffer, which stands beside it
trunk_buffer clock_trunk_root $root_x $root_y $core_net $trunk_net
trunk_buffer clock_trunk_centre $row_centre_x $row_centre_y $trunk_net $tree_net
foreach net [list $core_net $trunk_net $tree_net] {
  $net setSigType CLOCK
}

# ------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------

set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL \
                   BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets [list [$tree_net getName] [$fabric_net getName]] \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 40 \
  -apply_ndr none

# ------------------------------------------------------------------
# Arrivals on the core tree
# ------------------------------------------------------------------

proc is_repeater {inst} {
  regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]
}

# Register clock pins behind the trunk, and the first clock pin of each
# macro with the chain of tree buffers above it, nearest first
proc core_tree {} {
  set registers {}
  set macros {}
  set pending [list [$::block findNet clock_core_trunk]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_repeater $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {![dict exists $macros [$inst getName]]} {
          dict set macros [$inst getName] [buffer_chain $net]
        }
      } else {
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin] == 1 && [get_property $pin is_register_clock]} {
          lappend registers $pin
        }
      }
    }
  }
  return [list $registers $macros]
}

# Each buffer from the net up to the tree root: name, input net, place
proc buffer_chain {net} {
  set chain {}
  while {[$net getName] ne "clock_core_tree"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend chain [list [$driver getName] [$net getName] {*}[$driver getLocation]]
  }
  return $chain
}

proc arrival {pin} {
  get_property $pin arrival_max_rise
}

set macro_clock_names {clk rclk wclk}

proc macro_arrival {name} {
  set latest -1e30
  foreach pin_name $::macro_clock_names {
    set pin [get_pins -quiet $name/$pin_name]
    if {[llength $pin] == 1} {
      set latest [expr {max($latest, [arrival $pin])}]
    }
  }
  return $latest
}

estimate_parasitics -placement
lassign [core_tree] register_pins macro_chains
set register_arrivals [lmap pin $register_pins {arrival $pin}]
puts [format "registers: %d, arrivals %.1f to %.1f ps; macros: %d, balanced with them" \
        [llength $register_pins] [tcl::mathfunc::min {*}$register_arrivals] \
        [tcl::mathfunc::max {*}$register_arrivals] [dict size $macro_chains]]

# ------------------------------------------------------------------
# Macro clock taps
# ------------------------------------------------------------------

# The tree balances the macros with the registers. Each macro is then
# moved up the tree onto two buffers of its own, so that it is clocked
# ahead of the earliest register but within the skew limit of all sinks
# together. This meets the macros' 50 ps input hold with fewer buffers
# and gives the slice read stage the time. A small buffer picks the
# clock up beside a tree buffer above the macro's pins, from that
# buffer's input, and a strong one at the macro drives its clock pins,
# which load 25 fF each. The tree's nets so carry no stubs and little
# load. A macro climbs one level at a time while it is late, at most
# tap_levels, and steps back once if too early.
set skew_limit   60.0
set skew_reserve 10.0
set macro_lead   25.0
set tap_levels   3

set pickup_master [$db findMaster BUFx4f_ASAP7_75t_SL]
set tap_master    [$db findMaster BUFx16f_ASAP7_75t_SL]
set taps {}
set left_nets {}
dict for {name chain} $macro_chains {
  set index [dict size $taps]
  set pickup [odb::dbInst_create $block $pickup_master clock_macro_pickup_$index]
  set buffer [odb::dbInst_create $block $tap_master clock_macro_buffer_$index]
  set link [odb::dbNet_create $block clock_macro_link_$index]
  set net [odb::dbNet_create $block clock_macro_$index]
  foreach clock_net [list $link $net] {
    $clock_net setSigType CLOCK
  }
  [$pickup findITerm Y] connect $link
  [$buffer findITerm A] connect $link
  [$buffer findITerm Y] connect $net
  set macro [$block findInst $name]
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getName] in $macro_clock_names} {
      lappend left_nets [[$iterm getNet] getName]
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found pin_x pin_y
    }
  }
  set side [expr {[$macro getOrient] eq "MY" ? 0.5 : -2.5}]
  $buffer setLocation [expr {$pin_x + round($side * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  $pickup setPlacementStatus PLACED
  dict set taps $name [dict create buffer $pickup chain $chain level 1 step 0 done 0]
}

proc move_tap {name level} {
  set tap [dict get $::taps $name]
  lassign [lindex [dict get $tap chain] $level] above input x y
  set buffer [dict get $tap buffer]
  set pin [$buffer findITerm A]
  if {[$pin getNet] ne "NULL"} {
    $pin disconnect
  }
  $pin connect [$::block findNet $input]
  $buffer setLocation [expr {$x + round(1.0 * $::dbu)}] $y
  dict set ::taps $name level $level
}

dict for {name tap} $taps {
  move_tap $name [expr {min(1, [llength [dict get $tap chain]] - 1)}]
}
for {set round 0} {$round < 6} {incr round} {
  estimate_parasitics -placement
  set register_arrivals [lmap pin $register_pins {arrival $pin}]
  set register_earliest [tcl::mathfunc::min {*}$register_arrivals]
  set register_latest   [tcl::mathfunc::max {*}$register_arrivals]
  set late  $register_earliest
  set early [expr {max($register_earliest - $macro_lead, $register_latest - $skew_limit + $skew_reserve)}]
  set moves 0
  set macro_arrivals {}
  dict for {name tap} $taps {
    set arrival [macro_arrival $name]
    lappend macro_arrivals $arrival
    dict with tap {}
    if {$done} {
      continue
    }
    if {$arrival > $late && $step >= 0 && $level + 1 < min($tap_levels, [llength $chain])} {
      dict set taps $name step 1
      move_tap $name [expr {$level + 1}]
      incr moves
    } elseif {$arrival < $early && $step <= 0 && $level > 0} {
      dict set taps $name step -1
      move_tap $name [expr {$level - 1}]
      incr moves
    } elseif {$arrival < $early && $step > 0} {
      dict set taps $name done 1
      move_tap $name [expr {$level - 1}]
      incr moves
    }
  }
  puts [format "macro taps, round %d: registers %.1f to %.1f ps, macros %.1f to %.1f ps, window %.1f to %.1f ps, %d moved" \
          $round $register_earliest $register_latest [tcl::mathfunc::min {*}$macro_arrivals] \
          [tcl::mathfunc::max {*}$macro_arrivals] $early $late $moves]
  if {$moves == 0} {
    break
  }
}

# A tree buffer left without loads goes, and so on up the tree
proc remove_unloaded {net} {
  while {$net ne "NULL" && [$net getName] ne "clock_core_tree"} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } else {
        set driver [$iterm getInst]
      }
    }
    if {$loads > 0 || $driver eq "" || ![is_repeater $driver]} {
      return
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

foreach name [lsort -unique $left_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    remove_unloaded $net
  }
}

detailed_placement
check_placement

# ------------------------------------------------------------------
# Report
# ------------------------------------------------------------------

estimate_parasitics -placement
set register_arrivals [lmap pin $register_pins {arrival $pin}]
set report [open $build_dir/clock_tree.rpt w]
puts $report "core tree at SS, full rate, estimated wires; arrivals from the PLL pin in ps"
puts $report [format "%-24s %d"   registers [llength $register_pins]]
puts $report [format "%-24s %.1f" registers_earliest [tcl::mathfunc::min {*}$register_arrivals]]
puts $report [format "%-24s %.1f" registers_latest [tcl::mathfunc::max {*}$register_arrivals]]
dict for {name tap} $taps {
  puts $report [format "%-56s level %d  %.1f" $name [expr {[dict get $tap level] + 1}] [macro_arrival $name]]
}
close $report

save_stage clock_tree
