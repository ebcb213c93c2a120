# ------------------------------------------------------------------
# congestion_grid.tcl: gcell capacity and use after global routing
# ------------------------------------------------------------------

# Writes the router's own gcell figures of the global_route stage as
# JSON, with the macro and keep-out blockages of each layer, for
# flow/heat_map.py

set build_dir $::env(PNR_DIR)
set output    $::env(CONGESTION_GRID)

read_db $build_dir/global_route.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set grid  [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "global_route.odb has no gcell grid"
}

proc json_list {values} {
  return "\[[join $values ,]\]"
}

proc json_box {box layer} {
  format {{"layer": "%s", "box": [%d, %d, %d, %d]}} $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die    [$block getDieArea]

# ------------------------------------------------------------------
# Capacity and use per routing layer, one list per gcell row
# ------------------------------------------------------------------

set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  set capacity_rows {}
  set usage_rows {}
  set total 0
  for {set row 0} {$row < [llength $grid_y]} {incr row} {
    set capacity {}
    set usage {}
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
      set value [$grid getCapacity $layer $column $row]
      lappend capacity $value
      lappend usage [$grid getUsage $layer $column $row]
      set total [expr {$total + $value}]
    }
    lappend capacity_rows [json_list $capacity]
    lappend usage_rows [json_list $usage]
  }
  if {$total > 0} {
    lappend layers [format {{"name": "%s", "capacity": %s, "usage": %s}} [$layer getName] \
      [json_list $capacity_rows] [json_list $usage_rows]]
  }
}
if {[llength $layers] == 0} {
  error "the gcell grid holds no capacity on any layer"
}

# ------------------------------------------------------------------
# Blockages: macro obstructions and the keep-out
# ------------------------------------------------------------------

set blockages {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  lappend macros [json_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  # The outline stands for the obstruction on every layer that the
  # master obstructs, which the kit's macros cover whole
  set obstructed {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getName] ni $obstructed} {
      lappend obstructed [$layer getName]
      lappend blockages [json_box $box [$layer getName]]
    }
  }
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [$box getTechLayer]
  if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
    lappend blockages [json_box $box [$layer getName]]
  }
}

set file [open $output w]
puts $file "{"
puts $file "  \"dbu\": [$block getDbUnitsPerMicron],"
puts $file "  \"die\": [json_list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]],"
puts $file "  \"grid_x\": [json_list $grid_x],"
puts $file "  \"grid_y\": [json_list $grid_y],"
puts $file "  \"macros\": [json_list $macros],"
puts $file "  \"blockages\": [json_list $blockages],"
puts $file "  \"layers\": [json_list $layers]"
puts $file "}"
close $file
