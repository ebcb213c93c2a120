# ------------------------------------------------------------------
# scan_swap.tcl: plain flops replaced by muxed scan flops
# ------------------------------------------------------------------

source flow/setup.tcl
source flow/scan_settings.tcl
load_stage power

set block [ord::get_db_block]
set db    [ord::get_db]

proc excluded {name} {
  foreach pattern $::scan_excluded {
    if {[regexp $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------
# Scan enable net
# ------------------------------------------------------------------

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# ------------------------------------------------------------------
# Swap DFFHQN for SDFH of the same drive and flavor
# ------------------------------------------------------------------

set swapped 0
set kept    0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set name [$inst getName]
  if {[excluded $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }

  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set region [$inst getRegion]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  if {$region ne "NULL"} {
    $region addInst $scan_inst
  }
  incr swapped
}

set report [open $build_dir/scan_swap.rpt w]
puts $report [format "%-24s %d" scan_flops_swapped $swapped]
puts $report [format "%-24s %d" flops_kept_off_chains $kept]
close $report
puts "scan swap: $swapped flops swapped, $kept kept off the chains"

save_stage scan_swap
