# ------------------------------------------------------------------
# handoff_design.tcl: netlists and abstract of the routed block
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage final

set view_dir $::env(HANDOFF_DIR)

# Fillers, decaps and taps of every flavor carry no logic and stay out
# of the logic netlist
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $view_dir/lre_top.v

# The netlist with supplies keeps every instance, so that it matches the
# GDS for LVS at the chip
write_verilog -include_pwr_gnd $view_dir/lre_top_pg.v

# Antenna areas are added to a copy by handoff_antenna.py
write_abstract_lef -bloat_occupied_layers $view_dir/lre_top_abstract.lef
