# ------------------------------------------------------------------
# handoff_parasitics.tcl: extracted parasitics of one corner
# ------------------------------------------------------------------

set corner $::env(PNR_CORNER)
set stage_corners [list $corner]
source flow/setup.tcl
load_stage final

# The kit has one set of extraction rules, which serves both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(HANDOFF_DIR)/lre_top_$corner.spef
