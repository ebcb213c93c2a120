# ------------------------------------------------------------------
# setup.tcl: kit views and settings shared by the stages
# ------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(PNR_DIR)
set netlist   $::env(PNR_NETLIST)
set sdc_file  $::env(PNR_SDC)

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

# Slow corner only: placement and the trial tree are judged at SS
foreach vt {RVT LVT SLVT} {
  foreach group [list AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 \
                      OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120] {
    read_liberty $lib_dir/asap7sc7p5t_$group.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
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

proc read_constraints {} {
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use {*x1p*_ASAP7* *xp33_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* ICG* SDFL*}

  set_routing_layers -signal M2-M7 -clock M5-M7

  # The kit estimates clock wires at 51 ohm/um; the tree is routed on M5 and up
  set_wire_rc -clock -layer M5
}
