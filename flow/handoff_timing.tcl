# ------------------------------------------------------------------
# handoff_timing.tcl: timing model of one mode at one corner
# ------------------------------------------------------------------

# One corner a session: with both loaded, the fast view would take the
# slow corner's clock-to-output
set mode   $::env(PNR_MODE)
set corner $::env(PNR_CORNER)
set stage_corners [list $corner]
source flow/setup.tcl
set modes [list $mode]
load_stage final

# Constraints without set_driving_cell, which the model would otherwise
# count into every arc from an input
set view_dir $::env(HANDOFF_DIR)
set sdc_dir  $::env(HANDOFF_SDC_DIR)
set ::clock_tree_built 1
read_modes [list read_spef $view_dir/lre_top_$corner.spef]

write_timing_model -scene ${mode}_$corner -library_name lre_top_${mode}_$corner -cell_name lre_top \
  $view_dir/lre_top_${mode}_$corner.lib
