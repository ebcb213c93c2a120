# ------------------------------------------------------------------
# handoff_design.tcl: netlist and abstract of the routed block
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage final

set view_dir $::env(HANDOFF_DIR)

# Fillers carry no logic and stay out of the netlist
write_verilog -remove_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R} $view_dir/lre_top.v

write_abstract_lef -bloat_occupied_layers $view_dir/lre_top.lef
