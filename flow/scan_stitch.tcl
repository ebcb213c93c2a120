# ------------------------------------------------------------------
# scan_stitch.tcl: chains stitched by location, lockups between trees
# ------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_settings.tcl
load_stage global_place

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Clock root of each scan flop
# ------------------------------------------------------------------

# Follow the clock net up through buffers and inverters to the first
# other driver, which is the clock mux output that feeds the flop
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      foreach bterm [$net getBTerms] {
        return "port:[$bterm getName]"
      }
      return "undriven:[$net getName]"
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock net [$net getName] deeper than 32 buffers"
}

set band [expr {round(10.0 * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDFHx} [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key $inst [clock_root [[$inst findITerm CLK] getNet]]]
}
set flops [lsort -integer -index 0 [lsort -integer -index 1 $flops]]

set domains [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "scan stitch: [llength $flops] flops on [llength $domains] clock roots: $domains"

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan outputs come tied low from synthesis: free them from the ties
proc free_output {name} {
  set bterm [$::block findBTerm $name]
  set net [$bterm getNet]
  if {$net ne "NULL"} {
    $bterm disconnect
    if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] <= 1} {
      foreach iterm [$net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  set net [odb::dbNet_create $::block ${name}_chain]
  $bterm connect $net
  return $net
}

# ------------------------------------------------------------------
# Chains: equal shares of the snake order, each tree's flops together
# ------------------------------------------------------------------

set lockup_master [$db findMaster $scan_lockup_cell]
set total [llength $flops]
set report [open $build_dir/scan_chains.rpt w]
set order  [open $build_dir/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $total / $scan_chains}]
  set last  [expr {($chain + 1) * $total / $scan_chains - 1}]
  set members {}
  foreach domain $domains {
    foreach flop [lrange $flops $first $last] {
      if {[lindex $flop 3] eq $domain} {
        lappend members $flop
      }
    }
  }

  set previous [port_net "scan_in\[$chain\]"]
  set previous_domain ""
  set previous_inst ""
  set chain_lockups 0
  foreach flop $members {
    lassign $flop row key inst domain
    if {$previous_domain ne "" && $domain ne $previous_domain} {
      # Lockup latch, open while the launching clock is low
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$chain_lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $order "$chain [$latch getName]"
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
      [$inst findITerm QN] connect $previous
    }
    set previous_domain $domain
    set previous_inst $inst
    puts $order "$chain [$inst getName]"
  }

  # Connect the last flop's net to the output port through a buffer
  set out_net [free_output "scan_out\[$chain\]"]
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[$previous_inst getLocation]
  $buffer setPlacementStatus PLACED

  puts $report [format "chain %2d  flops %5d  lockups %d" $chain [llength $members] $chain_lockups]
  incr lockups $chain_lockups
}
puts $report [format "%-24s %d" scan_chains $scan_chains]
puts $report [format "%-24s %d" scan_flops $total]
puts $report [format "%-24s %d" lockup_latches $lockups]
close $report
close $order
puts "scan stitch: $scan_chains chains, $total flops, $lockups lockup latches"

save_stage scan_stitch
