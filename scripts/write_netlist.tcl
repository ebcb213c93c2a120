# ------------------------------------------------------------------
# write_netlist.tcl: Verilog netlist of a layout for simulation
# ------------------------------------------------------------------

# Run as: NETLIST_DEF=F NETLIST_OUT=F openroad -exit scripts/write_netlist.tcl

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(NETLIST_DEF)
if {![file readable $def_file]} {
  puts "write_netlist: ERROR: cannot read $def_file"
  exit 2
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$macro.lef
}
read_def $def_file

# Verilog keeps nets and instances in one name space, so a net named
# like an instance is renamed
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# Taps, fill and decap have no function
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
