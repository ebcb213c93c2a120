# ------------------------------------------------------------------
# fill.tcl: filler cells in the free sites
# ------------------------------------------------------------------

source flow/setup.tcl
load_stage eco

# Plain fillers only: decaps added after routing can break spacing to
# the wires around them. Each threshold flavour needs its own fillers,
# since a gap takes a filler of the implant beside it.
set fillers {}
foreach flavor $vt_flavors {
  lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
global_connect
check_placement

save_stage fill
