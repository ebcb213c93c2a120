# ------------------------------------------------------------------
# synth_eco.tcl: gatesyn synthesis of the ECO logic alone
# ------------------------------------------------------------------

# Words: output netlist, thread count, top module, SDC file, then the
# RTL files
set netlist  [lindex $argv 0]
set threads  [lindex $argv 1]
set top      [lindex $argv 2]
set sdc_file [lindex $argv 3]
set rtl      [lrange $argv 4 end]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

set_thread_count $threads

# The libraries and cell choices of tools/synth.tcl
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

read_rtl -top $top {*}$rtl
link_design $top
read_sdc $sdc_file

synthesize
write_netlist $netlist
report_cell_usage > [file rootname $netlist]_cells.txt
report_checks -path_count 5 -format full > [file rootname $netlist]_timing.txt
report_wns >> [file rootname $netlist]_timing.txt
