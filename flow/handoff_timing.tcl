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

# ------------------------------------------------------------------
# Margins that the model holds
# ------------------------------------------------------------------

# The writer derates the setup and hold arcs as the block's constraints
# say and leaves out clock uncertainty. Delay arcs stay nominal, so that
# the chip's own cell derate counts once on them. The note names the
# values of this mode, which the checks of the hand-off hold it to.
set channel [open $sdc_dir/lre_$mode.sdc]
set sdc_text [read $channel]
close $channel
foreach {key pattern} {
  late        {\nset_timing_derate -late ([\d.]+) -cell_delay\n}
  early       {\nset_timing_derate -early ([\d.]+) -cell_delay\n}
  macro_late  {\nset_timing_derate -late ([\d.]+) -cell_delay \[get_lib_cells}
  macro_early {\nset_timing_derate -early ([\d.]+) -cell_delay \[get_lib_cells}
  setup       {\nset_clock_uncertainty -setup ([\d.]+) \[all_clocks\]}
  hold        {\nset_clock_uncertainty -hold ([\d.]+) \[all_clocks\]}
} {
  if {![regexp $pattern $sdc_text -> margin($key)]} {
    error "$sdc_dir/lre_$mode.sdc: no $key margin"
  }
}
set note [format {/*
  Margins of this model (mode %s, corner %s):
  - Setup and hold arcs hold the block's derates: %s late and %s early on
    cells and nets, %s and %s on the SRAM macros. The chip derates no
    check of this cell again.
  - No arc holds clock uncertainty. The mode's %s ps for setup and
    %s ps for hold are the chip's to apply on its clocks.
  - Clock-to-output and combinational arcs are nominal. The chip's cell
    delay derate applies to them.
  - Every arc starts at the pin itself, with no driving cell.
  - Exceptions with -to or -through are left out, among them the bound
    on scan_out. They stand in the hand-off SDC of the mode.
*/} $mode $corner $margin(late) $margin(early) $margin(macro_late) $margin(macro_early) \
  $margin(setup) $margin(hold)]
set first_line [string first \n $model_text]
set model_text [string range $model_text 0 $first_line]$note\n[string range $model_text $first_line+1 end]

set channel [open $model_file w]
puts -nonewline $channel $model_text
close $channel
