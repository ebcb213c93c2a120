# ------------------------------------------------------------------
# pictures_handoff.tcl: wiring, power grid and clock tree pictures
# ------------------------------------------------------------------

# Runs in the viewer's window (-gui, offscreen), the only place where
# layer colours and net focus can be set

set platform    $::env(FLOW_HOME)/platforms/asap7
set build_dir   [file normalize $::env(PNR_DIR)]
set picture_dir [file normalize $::env(PICTURE_DIR)]
set run_name    $::env(PICTURE_RUN)
set image_cmd   $::env(IMAGE_CMD)
set parts_dir   $picture_dir/picture_parts
file mkdir $parts_dir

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
# Geometry and helpers
# ------------------------------------------------------------------

set die_box    [$block getDieArea]
set die_width  [expr {double([$die_box dx]) / $dbu}]
set die_height [expr {double([$die_box dy]) / $dbu}]
set die_area   [list 0 0 $die_width $die_height]

set picture_width 1000
set resolution    [expr {$die_width / $picture_width}]

# Pictures keep a 64-colour palette, so that the files stay small
set palette     [list -set comment "Drawn by flow/pictures_handoff.tcl from the final database of run $run_name" \
                   +dither -colors 64]
set font        DejaVu-Sans
set point_size  14
set label_color #dddddd

proc magick {args} {
  exec $::image_cmd {*}$args
}

# Pixel of a point (um) in a whole-block view
proc to_pixel {x y} {
  list [expr {round($x / $::resolution)}] [expr {round(($::die_height - $y) / $::resolution)}]
}

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $::dbu}}
}

# Rectangle around a window (um) in a whole-block view
proc window_frame {window color} {
  lassign $window x1 y1 x2 y2
  lassign [to_pixel $x1 $y1] left bottom
  lassign [to_pixel $x2 $y2] right top
  list -fill none -stroke $color -strokewidth 2 -draw "rectangle $left,$top $right,$bottom"
}

# Row of panels, each with its title in its own colour
proc panel_row {output panels} {
  set size [panel_size [expr {[llength $panels] / 3}]]
  set arguments {}
  foreach {file title color} $panels {
    lappend arguments ( $file -resize ${size}x${size}! \
      -bordercolor #404040 -border 1 -gravity north -background black -splice 0x18 \
      -font $::font -pointsize $::point_size -fill $color -annotate +0+1 $title ) \
      ( -size 6x1 xc:black )
  }
  magick -background black {*}$arguments +append -gravity center -extent ${::picture_width}x $output
}

# Legend of colour swatches, a few to a row, and a caption under a
# picture
proc legend_strip {output entries caption {per_row 4}} {
  set rows {}
  set row {}
  set count 0
  foreach {color text} $entries {
    lappend row ( -size 14x14 xc:$color ) ( -size 5x14 xc:black ) \
      ( +size -font $::font -pointsize $::point_size -fill $::label_color label:$text ) \
      ( -size 24x14 xc:black )
    if {[incr count] % $per_row == 0} {
      lappend rows ( {*}$row -gravity center +append )
      set row {}
    }
  }
  if {[llength $row] > 0} {
    lappend rows ( {*}$row -gravity center +append )
  }
  set swatches {}
  if {[llength $rows] > 0} {
    set swatches [list ( {*}$rows -gravity west -append -splice 8x0 )]
  }
  magick -background black {*}$swatches \
    ( -size [expr {$::picture_width - 16}]x -font $::font -pointsize $::point_size \
      -fill $::label_color caption:$caption -gravity west -splice 8x0 ) \
    -gravity west -append -bordercolor black -border 0x6 -extent ${::picture_width}x $output
}

# Whole-block views are drawn at four times the resolution and averaged
# down, since the viewer skips cells smaller than a pixel and widens
# every wire to one
proc render {output area resolution {oversample 1}} {
  if {$oversample == 1} {
    save_image -area $area -resolution $resolution $output
    return
  }
  set fine [file rootname $output]_fine.png
  save_image -area $area -resolution [expr {$resolution / $oversample}] $fine
  lassign $area x1 y1 x2 y2
  magick $fine -filter box -resize [expr {round(($x2 - $x1) / $resolution)}]x $output
  file delete $fine
}

proc show_layers {names} {
  gui::set_display_controls "Layers/*" visible false
  foreach name $names {
    gui::set_display_controls Layers/$name visible true
  }
}

# Panel width for a row of panels with 6-pixel gaps, and the resolution
# that fits a square window into it
proc panel_size {count} {
  expr {min(136, ($::picture_width - 6 * $count) / $count)}
}

proc panel_resolution {window count} {
  expr {([lindex $window 2] - [lindex $window 0]) / [panel_size $count]}
}

proc hide_all_nets {} {
  gui::set_display_controls "Nets/*" visible false
}

# Instances are drawn as outlines only where pictures want wiring
proc macros_only {} {
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible false
  gui::set_display_controls "Misc/Instances/Blockages" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Blockages/Routing" visible false
}

set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set layer_colors {
  M1 #e6194b  M2 #3cb44b  M3 #4363d8  M4 #ffe119  M5 #f032e6
  M6 #42d4f4  M7 #f58231  M8 #dcbeff  M9 #aaffc3
}
foreach {layer color} $layer_colors {
  gui::set_display_controls Layers/$layer color $color
}
gui::save_display_controls

# ------------------------------------------------------------------
# Signal wiring by layer
# ------------------------------------------------------------------

# A 5 um window in the cell area, small enough to tell single tracks
set wiring_window {150.0 20.0 155.0 25.0}
set wiring_resolution [panel_resolution $wiring_window [llength $signal_layers]]

macros_only
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
show_layers $signal_layers
render $parts_dir/wiring_block.png $die_area $resolution 4

set panels {}
foreach layer $signal_layers {
  show_layers $layer
  set title $layer
  # The router leaves M1 to the cells, so that panel shows their pins
  if {$layer eq "M1"} {
    gui::set_display_controls "Instances/StdCells/*" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible true
    set title "M1 pins"
  }
  render $parts_dir/wiring_$layer.png $wiring_window $wiring_resolution
  macros_only
  lappend panels $parts_dir/wiring_$layer.png $title [dict get $layer_colors $layer]
}
panel_row $parts_dir/wiring_panels.png $panels

legend_strip $parts_dir/wiring_legend.png {} \
  "Signal wiring of run $run_name (final database). Top: the whole block, each layer drawn over the\
   ones below it. Bottom: the boxed window at ([lindex $wiring_window 0], [lindex $wiring_window 1]) um,\
   [format %g [expr {[lindex $wiring_window 2] - [lindex $wiring_window 0]}]] um wide, one layer a panel,\
   titled in its colour. Signals are routed on M2 to M7."
magick $parts_dir/wiring_block.png {*}[window_frame $wiring_window white] \
  $parts_dir/wiring_panels.png $parts_dir/wiring_legend.png -background black -append \
  {*}$palette PNG8:$picture_dir/picture_wiring.png

# ------------------------------------------------------------------
# Power grid by layer
# ------------------------------------------------------------------

# Layers with straps, and the distinct centre lines of the straps on
# each. Vias and the patches that fill gaps between them are left out.
set grid_lines [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] eq "DRCFILL"} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[$shape getDX] > [$shape getDY]} {
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        set extent [$die_box dy]
      } else {
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set extent [$die_box dx]
      }
      dict set grid_lines $layer extent $extent
      dict set grid_lines $layer centres $centre 1
    }
  }
}
set grid_layers [lsort -dictionary [dict keys $grid_lines]]
set bare_layers {}
foreach {layer color} $layer_colors {
  if {$layer ni $grid_layers} {
    lappend bare_layers $layer
  }
}

# Windows about six strap pitches wide, centred on the south-west
# corner of a slice macro, so that the macro straps and the core grid
# both show
set corner {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lassign [box_um [$inst getBBox]] x y
    if {$corner eq {} || $x + $y < [lindex $corner 0] + [lindex $corner 1]} {
      set corner [list $x $y]
    }
  }
}
if {$corner eq {}} {
  error "no slice macro"
}
lassign $corner corner_x corner_y
set largest_window {}

hide_all_nets
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
show_layers $grid_layers
render $parts_dir/power_block.png $die_area $resolution 4

set panels {}
foreach layer $grid_layers {
  # VDD and VSS alternate, two centre lines to a pitch
  set count [dict size [dict get $grid_lines $layer centres]]
  set pitch [expr {2.0 * [dict get $grid_lines $layer extent] / $count / $dbu}]
  set half [expr {min(30.0, max(2.5, ceil(3.0 * $pitch)))}]
  set window [list [expr {$corner_x - $half}] [expr {$corner_y - $half}] \
                   [expr {$corner_x + $half}] [expr {$corner_y + $half}]]
  if {$largest_window eq {} || $half > [lindex $largest_window 2] - $corner_x} {
    set largest_window $window
  }
  show_layers $layer
  render $parts_dir/power_$layer.png $window [panel_resolution $window [llength $grid_layers]]
  lappend panels $parts_dir/power_$layer.png "$layer, [format %g [expr {2 * $half}]] um" \
    [dict get $layer_colors $layer]
}
panel_row $parts_dir/power_panels.png $panels

# Macro outlines and the keep-out over the grid
set outlines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend outlines {*}[window_frame [box_um [$inst getBBox]] white]
  }
}
foreach blockage [$block getBlockages] {
  set keepout [box_um [$blockage getBBox]]
  lappend outlines {*}[window_frame $keepout #ff6060]
  lassign [to_pixel [lindex $keepout 0] [lindex $keepout 3]] left top
  lappend outlines -stroke none -fill #ff6060 -undercolor black -font $font -pointsize $point_size \
    -annotate +[expr {$left + 6}]+[expr {$top + 18}] "PLL keep-out"
}

legend_strip $parts_dir/power_legend.png {} \
  "Power grid (VDD and VSS) of run $run_name (final database), macros outlined in white.\
   Bottom: one layer a panel, titled with its colour and window width, each window centred on\
   the south-west corner of a slice macro (the largest is boxed above).\
   [join $bare_layers { and }] [expr {[llength $bare_layers] == 1 ? "carries" : "carry"}] no straps."
magick $parts_dir/power_block.png {*}$outlines {*}[window_frame $largest_window #ffff00] \
  $parts_dir/power_panels.png $parts_dir/power_legend.png -background black -append \
  {*}$palette PNG8:$picture_dir/picture_power.png

# ------------------------------------------------------------------
# Clock nets from the ports through the mux to the sinks
# ------------------------------------------------------------------

proc is_mux_cell {inst} {
  regexp {^u_clk_mux[./]} [$inst getName]
}

# Clock nets reached from a net through buffers, inverters and clock
# gates, stopping at the clock mux. The port buffers drive nets that
# are not typed as clocks, so buffers and inverters are followed by name.
proc clock_fanout {start} {
  set found [dict create $start 1]
  set queue [list $start]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_mux_cell $inst]} {
        continue
      }
      set repeater [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $found $next]
            && ($repeater || [$next getSigType] eq "CLOCK")} {
          dict set found $next 1
          lappend queue $next
        }
      }
    }
  }
  dict keys $found
}

proc port_net {name} {
  set port [$::block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  $port getNet
}

proc mux_output {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock mux cell $name"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock mux cell $name drives no net"
}

set mux_cells [lmap inst [$block getInsts] {expr {[is_mux_cell $inst] ? $inst : [continue]}}]
if {[llength $mux_cells] == 0} {
  error "no clock mux cells"
}
set mux_box {}
foreach inst $mux_cells {
  lassign [box_um [$inst getBBox]] x1 y1 x2 y2
  if {$mux_box eq {}} {
    set mux_box [list $x1 $y1 $x2 $y2]
  }
  lassign $mux_box left bottom right top
  set mux_box [list [expr {min($left, $x1)}] [expr {min($bottom, $y1)}] \
                    [expr {max($right, $x2)}] [expr {max($top, $y2)}]]
}

# Groups in drawing order: the trees first, the inputs over them
set clock_groups [list \
  core   #40a0ff "core clock tree (mux output to sinks)" [clock_fanout [mux_output u_clk_mux.u_core_test_mux.u_mux]] \
  fabric #50e050 "fabric clock (hclk)"                   [concat [clock_fanout [port_net hclk]] \
                                                           [clock_fanout [mux_output u_clk_mux.u_fabric_test_mux.u_mux]]] \
  pll_a  #ff4040 "clk_pll_a"                             [clock_fanout [port_net clk_pll_a]] \
  pll_b  #ffd000 "clk_pll_b"                             [clock_fanout [port_net clk_pll_b]] \
  scan   #ff50ff "scan_clk"                              [clock_fanout [port_net scan_clk]]]

# West-edge window with the clock ports and the mux
set clock_window [list 0.0 [expr {[lindex $mux_box 1] - 8.0}] \
                       [expr {[lindex $mux_box 2] + 10.0}] [expr {[lindex $mux_box 3] + 8.0}]]

# Dimmed placement under coloured clock nets. Each group is drawn alone,
# its nets in focus and every layer in its colour, and laid over the
# placement; the mux cells are boxed.
proc clock_view {output area resolution oversample {label {}}} {
  set name [file rootname $output]
  gui::clear_focus_nets
  gui::restore_display_controls
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Blockages/Routing" visible false
  gui::set_display_controls "Blockages/Placement" visible true
  hide_all_nets
  render ${name}_base.png $area $resolution $oversample
  set layers [list ( ${name}_base.png -modulate 35 )]

  # Nothing but the wiring of the nets in focus
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  foreach {group color text nets} $::clock_groups {
    foreach {layer unused} $::layer_colors {
      gui::set_display_controls Layers/$layer color $color
    }
    # With no net in focus the viewer would draw every net
    if {[llength $nets] == 0} {
      error "no nets in clock group $group"
    }
    gui::clear_focus_nets
    foreach net $nets {
      gui::focus_net $net
    }
    render ${name}_$group.png $area $resolution
    lappend layers ( ${name}_$group.png -morphology Dilate Square:1 -transparent black ) -compose Over -composite
  }
  gui::clear_focus_nets

  lassign $area x0 y0 x1 y1
  lassign $::mux_box left bottom right top
  set scale [expr {1.0 / $resolution}]
  set box [list [expr {round(($left - $x0) * $scale) - 3}] [expr {round(($y1 - $top) * $scale) - 3}] \
                [expr {round(($right - $x0) * $scale) + 3}] [expr {round(($y1 - $bottom) * $scale) + 3}]]
  lassign $box bx1 by1 bx2 by2
  set text {}
  if {$label ne {}} {
    set text [list -stroke none -fill white -undercolor black -font $::font -pointsize $::point_size \
                -annotate +[expr {$bx2 + 6}]+[expr {$by1 + 12}] $label]
  }
  magick {*}$layers -fill none -stroke white -strokewidth 2 -draw "rectangle $bx1,$by1 $bx2,$by2" \
    {*}$text $output
}

clock_view $parts_dir/clock_block.png $die_area $resolution 4
set window_resolution [expr {([lindex $clock_window 2] - [lindex $clock_window 0]) / $picture_width}]
clock_view $parts_dir/clock_window.png $clock_window $window_resolution 1 u_clk_mux

set entries {}
foreach {group color text nets} $clock_groups {
  lappend entries $color "$text, [llength $nets] nets"
}
lappend entries #ffffff "clock mux cells (u_clk_mux), boxed"
legend_strip $parts_dir/clock_legend.png $entries \
  "Clock nets of run $run_name (final database) over the dimmed placement, the mux cells boxed.\
   Bottom: the boxed west-edge window, ([format %.1f [lindex $clock_window 0]], [format %.1f [lindex $clock_window 1]])\
   to ([format %.1f [lindex $clock_window 2]], [format %.1f [lindex $clock_window 3]]) um, where the clock ports enter." 3
magick $parts_dir/clock_block.png {*}[window_frame $clock_window white] \
  ( -size ${picture_width}x8 xc:black ) $parts_dir/clock_window.png $parts_dir/clock_legend.png \
  -background black -append {*}$palette PNG8:$picture_dir/picture_clock.png
