# ------------------------------------------------------------------
# cts_trial.tcl: trial clock tree with a placed trunk
# ------------------------------------------------------------------

source flow/setup.tcl
source $build_dir/floorplan_geometry.tcl
load_stage place
read_constraints

set block [ord::get_db_block]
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
# Macro clock pins off the tree until it is built
# ------------------------------------------------------------------

set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# ------------------------------------------------------------------
# Trunk from the mux to the centre of the slice rows
# ------------------------------------------------------------------

set row_centre_x [expr {([lindex $slice_sites 3 0] + [lindex $slice_sites 4 0]) / 2.0 + 4.0}]
set row_centre_y [expr {([lindex $slice_sites 0 1] + [lindex $slice_sites 8 1] + 33.6) / 2.0}]
set root_x [expr {[lindex $mux_location 0] + 3.0}]
set root_y [expr {[lindex $mux_location 1] + 1.0}]

set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set tree_net [odb::dbNet_create $block clock_core_tree]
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
# Tree
# ------------------------------------------------------------------

set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
clock_tree_synthesis \
  -clk_nets [list [$tree_net getName] [$fabric_net getName]] \
  -buf_list $clock_buffers \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -max_skew 40 \
  -apply_ndr none

# ------------------------------------------------------------------
# Macro clock pins onto the register tree
# ------------------------------------------------------------------

# Each macro gets a buffer of its own, fed from the input of the nearest
# leaf buffer, so it is clocked a little ahead of the flops around it,
# which eases the macros' hold; a macro's clock pins load no leaf net
set leaves {}
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend leaves $inst
      break
    }
  }
}
if {[llength $leaves] == 0} {
  error "no leaf buffers found on the clock tree"
}

set macro_buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set macro_nets [dict create]
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {![dict exists $macro_nets [$inst getName]]} {
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set index [dict size $macro_nets]
    set buffer [odb::dbInst_create $block $macro_buffer_master clock_macro_buffer_$index]
    set net [odb::dbNet_create $block clock_macro_$index]
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    set side [expr {[$inst getOrient] eq "MY" ? 2.0 : -2.0}]
    $buffer setLocation [expr {$x + round($side * $dbu)}] $y
    $buffer setPlacementStatus PLACED
    $net setSigType CLOCK
    dict set macro_nets [$inst getName] $net
  }
  $iterm connect [dict get $macro_nets [$inst getName]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 0
detailed_placement
check_placement

save_stage cts_trial
