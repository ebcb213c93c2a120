# ------------------------------------------------------------------
# setup.tcl: kit views and settings shared by the stages
# ------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PNR_DIR)
set netlist   $::env(PNR_NETLIST)
set sdc_file  $::env(PNR_SDC)
set sdc_dir   $::env(PNR_SDC_DIR)
set modes     {full derated shift}

set_thread_count $::env(PNR_THREADS)

# ------------------------------------------------------------------
# Technology, cells and macros
# ------------------------------------------------------------------

set vt_flavors     {R L SL}
set macro_masters  {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256}
set lib_dir        $platform/lib/NLDM

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $macro_masters {
  read_lef $platform/lef/$master.lef
}

# Placement is judged at SS alone. From the clock tree on, a stage sets
# stage_corners to {slow fast} before sourcing this file, so that hold
# is repaired at FF too. The macros have a typical view only, which
# serves both corners under its own derate.
if {![info exists stage_corners]} {
  set stage_corners {slow}
}
set corner_tags {slow SS fast FF}
foreach corner $stage_corners {
  set tag [dict get $corner_tags $corner]
  set corner_libs($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach group [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                        OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                        SEQ_${vt}_${tag}_nldm_220123.lib] {
      lappend corner_libs($corner) $lib_dir/asap7sc7p5t_$group
    }
  }
  foreach master $macro_masters {
    lappend corner_libs($corner) $lib_dir/$master.lib
  }
}
set read_libs {}
foreach corner $stage_corners {
  foreach lib $corner_libs($corner) {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}

# ------------------------------------------------------------------
# Stage helpers
# ------------------------------------------------------------------

proc load_stage {name} {
  read_db $::build_dir/$name.odb
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
}

proc flow_settings {} {
  source $::platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

  set_routing_layers -signal M2-M7 -clock M5-M7

  # The kit estimates clock wires at 51 ohm/um; the tree is routed on M5 and up
  set_wire_rc -clock -layer M5
}

# One mode, the main one, up to placement
proc read_constraints {} {
  read_sdc $::sdc_file
  flow_settings
}

# Every mode at every corner of the stage, one scene each. The port
# budgets count from the mean clock arrival of the mode's registers, so
# the wires are priced before the constraints are read.
proc read_modes {{parasitics {estimate_parasitics -placement}}} {
  foreach mode $::modes {
    set_mode $mode
    foreach corner $::stage_corners {
      define_scene ${mode}_$corner -mode $mode -liberty $::corner_libs($corner)
    }
  }
  flow_settings
  {*}$parasitics
  foreach mode $::modes {
    read_sdc -mode $mode $::sdc_dir/lre_$mode.sdc
  }
  set_mode [lindex $::modes 0]
}

# Worst setup and hold slack, setup and hold TNS of each scene, in ps
proc report_scenes {file} {
  set report [open $file w]
  puts $report [format "%-16s %10s %12s %10s %12s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    puts $report [format "%-16s %10.1f %12.1f %10.1f %12.1f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  close $report
}
