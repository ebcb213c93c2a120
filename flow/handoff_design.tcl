# ------------------------------------------------------------------
# handoff_design.tcl: netlist and abstract of the routed block
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage final

set view_dir $::env(HANDOFF_DIR)

# Fillers, decaps and taps of every flavor carry no logic and stay out
# of the netlist
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $view_dir/lre_top.v

write_abstract_lef -bloat_occupied_layers $view_dir/lre_top.lef
