# ------------------------------------------------------------------
# final.tcl: final database, extracted timing and supply drop
# ------------------------------------------------------------------

set stage_corners {slow fast}
source flow/setup.tcl
load_stage fill

# Written before extraction, which drops the router's patches
save_stage final

# Netlist for equivalence and gate-level runs; taps and fill have no
# function
write_verilog -remove_cells {TAPCELL* FILLER*} $build_dir/final.v

# ------------------------------------------------------------------
# Timing on extracted wires
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_modes [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing]
report_scenes $build_dir/final_scenes.rpt
report_design_area

# ------------------------------------------------------------------
# Supply drop
# ------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the analysis;
# these are the values of its extraction rules
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Macro powers at full rate, from the specification's power budget
set macro_power {fakeregfile_128x64 4.0e-3 fakeram_256x64 5.0e-3 fakeram7_64x256 7.0e-3}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $macro_power $master]
  }
}

# The macros' typical view would set the supply at 0.7 V
set_scene full_slow
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.63 : 0.0}]
}
foreach net {VDD VSS} {
  analyze_power_grid -net $net -error_file $build_dir/final_grid_$net.rpt \
    -voltage_file $build_dir/final_ir_$net.csv
}
