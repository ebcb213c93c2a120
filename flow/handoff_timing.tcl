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

set model_file $view_dir/lre_top_${mode}_$corner.lib
write_timing_model -scene ${mode}_$corner -library_name lre_top_${mode}_$corner -cell_name lre_top \
  $model_file

# ------------------------------------------------------------------
# Nominal conditions of the corner
# ------------------------------------------------------------------

# The writer takes its nominal conditions from the macros' typical view
# (0.7 V, 25 C). They are set to those of the corner's register library.
set kit_file [lsearch -inline -glob $corner_libs($corner) *_SEQ_RVT_*]
set channel [open $kit_file]
set kit_text [read $channel]
close $channel
foreach key {nom_process nom_temperature nom_voltage default_operating_conditions} {
  if {![regexp "\n\\s*$key\\s*:\\s*(\[^;\\s\]+)\\s*;" $kit_text -> kit($key)]} {
    error "$kit_file gives no $key"
  }
}

set channel [open $model_file]
set model_text [read $channel]
close $channel
set conditions [format {
  operating_conditions (%s) {
    process : %s;
    temperature : %s;
    voltage : %s;
  }
  default_operating_conditions : %s;} $kit(default_operating_conditions) $kit(nom_process) \
  $kit(nom_temperature) $kit(nom_voltage) $kit(default_operating_conditions)]
set edits [list \
  {nom_process\s*:[^;]*;}              "nom_process : $kit(nom_process);" \
  {nom_temperature\s*:[^;]*;}          "nom_temperature : $kit(nom_temperature);" \
  {nom_voltage\s*:[^;]*;}              "nom_voltage : $kit(nom_voltage);$conditions" \
  {voltage_map\("VDD",\s*[^)]*\);}     "voltage_map(\"VDD\", $kit(nom_voltage));"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $model_text $replacement model_text] != 1} {
    error "$model_file: no single match for $pattern"
  }
}
set channel [open $model_file w]
puts -nonewline $channel $model_text
close $channel
