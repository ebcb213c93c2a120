# ------------------------------------------------------------------
# pictures_eco.tcl: the ECO's cells in their part of the block
# ------------------------------------------------------------------

# Runs in the viewer's window (-gui, offscreen). The window frames the
# new cells with a margin. The new logic is highlighted in one colour,
# the buffers that its repair added in another, and the registers that
# it feeds in a third.

set platform    $::env(FLOW_HOME)/platforms/asap7
set build_dir   [file normalize $::env(PNR_DIR)]
set output      [file normalize $::env(PICTURE_OUTPUT)]
set cells_file  $build_dir/eco_cells.rpt

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $build_dir/final.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Window
# ------------------------------------------------------------------

set margin 8.0
set new_cells {}
set handle [open $cells_file]
while {[gets $handle line] >= 0} {
  lassign $line name master x y
  lappend new_cells $name
  lappend xs $x
  lappend ys $y
}
close $handle
if {[llength $new_cells] == 0} {
  error "no cells in $cells_file"
}
set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
               [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]

# ------------------------------------------------------------------
# Highlights
# ------------------------------------------------------------------

# Cells only, with the wiring off, so that the highlights stand out
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false

foreach name $new_cells {
  set group [expr {[string match eco1_cell_* $name] ? 0 : 1}]
  gui::highlight_inst $name $group
}
foreach inst [$block getInsts] {
  if {[string match {u_walker.highest_superseding*} [$inst getName]]} {
    gui::highlight_inst [$inst getName] 2
  }
}

save_image -area $area -resolution 0.02 $output

# Scaled for the documents, with a legend in the highlight colours
exec $::env(IMAGE_CMD) $output -resize 800x -background black -gravity north -splice 0x24 \
  -font DejaVu-Sans -pointsize 14 -fill #40c040 -annotate -200+4 "ECO logic" \
  -fill #c0c040 -annotate +0+4 "repair buffers" -fill #20b0b0 -annotate +200+4 "highest_superseding" \
  -set comment "Drawn by flow/pictures_eco.tcl from the final database of run $::env(PICTURE_RUN)" \
  +dither -colors 64 $output
puts "eco picture: [llength $new_cells] cells in ${area} um"
