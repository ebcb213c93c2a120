# ------------------------------------------------------------------
# handoff_parasitics.tcl: extracted parasitics of every corner
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage final

# The kit has one set of extraction rules, which serves both corners, so
# one extraction is written once for each corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $::env(PNR_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/lre_top_$corner.spef
}
