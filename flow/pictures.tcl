# ------------------------------------------------------------------
# pictures.tcl: layout and congestion pictures of a saved stage
# ------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set build_dir [file normalize $::env(PNR_DIR)]
set stage $::env(PNR_PICTURE_STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeregfile_128x64 fakeram_256x64 fakeram7_64x256} {
  read_lef $platform/lef/$master.lef
}
read_def $build_dir/$stage.def

# Layout: cells, macros and pins, without wiring or fillers
save_image -resolution 0.25 -display_option {Layers/* false} \
  -display_option {{Instances/Physical/Fill cell} false} $build_dir/$stage.png

# Wiring and the grid above M4
set layout_options {}
foreach layer {M1 M2 M3 M4} {
  lappend layout_options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$layout_options $build_dir/${stage}_wiring.png

# Congestion estimated from the placement (RUDY)
save_image -resolution 0.25 \
  -display_option {Layers/* false} \
  -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} \
  $build_dir/${stage}_congestion.png
