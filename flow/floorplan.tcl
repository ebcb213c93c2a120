# ------------------------------------------------------------------
# floorplan.tcl: outline, keep-out, macros and pins
# ------------------------------------------------------------------

source flow/setup.tcl

read_verilog $netlist
link_design lre_top
source $build_dir/floorplan_geometry.tcl

set block [ord::get_db_block]
set dbu   [[$block getTech] getDbUnitsPerMicron]

# ------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------

initialize_floorplan -die_area $die_box -core_area $core_box -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# Rows stop at the keep-out, so no rail is drawn over it. The first row
# above it stops there too: its lower rail would lie on the keep-out's
# edge, where the routing blockages cut it off the grid.
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2
set keepout_right [expr {round($keepout_x2 * $dbu)}]
set keepout_top   [expr {round($keepout_y2 * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [[$row getSite] getHeight]
  if {[$box yMin] >= $keepout_top + $row_height || [$box xMin] >= $keepout_right} {
    continue
  }
  set site    [$row getSite]
  set name    [$row getName]
  set orient  [$row getOrient]
  set spacing [$row getSpacing]
  set sites   [expr {([$box xMax] - $keepout_right) / $spacing}]
  set y       [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $keepout_right $y $orient HORIZONTAL $sites $spacing
}

# ------------------------------------------------------------------
# PLL keep-out
# ------------------------------------------------------------------

create_blockage -region $keepout_box
foreach layer {M1 M2 M3 M4 M5} {
  create_obstruction -region $keepout_box -layer $layer
}

# ------------------------------------------------------------------
# Macros, found by master and instance name
# ------------------------------------------------------------------

proc macros_of {master} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

proc place_macros {names sites} {
  if {[llength $names] != [llength $sites]} {
    error "[llength $names] macros for [llength $sites] sites"
  }
  foreach name $names site $sites {
    lassign $site x y orient
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    [$::block findInst $name] setPlacementStatus FIRM
  }
}

# Slices in order, way 0 then way 1 of each, as the sites are listed
set slice_macros {}
foreach name [macros_of fakeregfile_128x64] {
  if {![regexp {slice\\?\[(\d+)\\?\]} $name -> index] ||
      ![regexp {way\\?\[(\d+)\\?\]} $name -> way]} {
    error "no slice or way number in macro name $name"
  }
  lappend slice_macros [list [expr {$index * 2 + $way}] $name]
}
set slice_macros [lmap entry [lsort -integer -index 0 $slice_macros] {lindex $entry 1}]

place_macros $slice_macros                     $slice_sites
place_macros [macros_of fakeram_256x64]        $walk_sites
place_macros [macros_of fakeram7_64x256]       $buffer_sites

# ------------------------------------------------------------------
# Clock mux at the keep-out corner
# ------------------------------------------------------------------

set mux_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^u_clk_mux[./]} [$inst getName]]} {
    lappend mux_cells $inst
  }
}
if {[llength $mux_cells] == 0} {
  error "no clock mux cells found"
}
set mux_box [list [lindex $mux_location 0] [lindex $mux_location 1] \
                  [expr {[lindex $mux_location 0] + 6.0}] [expr {[lindex $mux_location 1] + 3.0}]]
set mux_region [odb::dbRegion_create $block clock_mux]
odb::dbBox_create $mux_region {*}[lmap value $mux_box {expr {round($value * $dbu)}}]
foreach inst $mux_cells {
  $mux_region addInst $inst
}

# ------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------

set west_ports {clk_pll_a clk_pll_b hclk scan_clk clk_rst_n core_rst_n rate_sel core_clk_out}
set east_ports [concat [get_ports ahb_*] [get_ports {hresetn test_mode scan_en scan_in* scan_out*}]]

set_io_pin_constraint -pin_names [get_ports fg_*]  -region top:[join $pins_north -]
set_io_pin_constraint -pin_names [get_ports mem_*] -region bottom:[join $pins_south -]
set_io_pin_constraint -pin_names [get_ports $west_ports] -region left:[join $pins_west -]
set_io_pin_constraint -pin_names $east_ports -region right:[join $pins_east -]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7}

save_stage floorplan
