# ------------------------------------------------------------------
# keep_pins.tcl: another layout's signal pins on the floorplan
# ------------------------------------------------------------------

# Run after floorplan.tcl where PNR_PINS names a list that
# flow/keep_pins.py wrote from a layout's DEF. Each signal pin loses the
# shape that place_pins gave it and takes that layout's layer and
# rectangle, so that a new netlist keeps the block's abstract: every
# pin, its place and the pins' order. A port of the netlist without an
# entry, or an entry without a port, stops the stage.

source flow/setup.tcl
load_stage floorplan
source $::env(PNR_PINS)

set block [ord::get_db_block]
set tech  [$block getTech]
if {[$tech getDbUnitsPerMicron] != $kept_pins_units} {
  error "the pin list is in $kept_pins_units units a micron, the database in [$tech getDbUnitsPerMicron]"
}

set listed [dict create]
foreach entry $kept_pins {
  lassign $entry name layer_name x1 y1 x2 y2 status
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the list is no port of the netlist"
  }
  set layer [$tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pin $name: no layer $layer_name"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus $status
  dict set listed $name 1
}

set missing {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $listed [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  error "[llength $missing] ports have no pin in the list, first [lindex $missing 0]"
}
puts "keep_pins: [dict size $listed] pins placed from $::env(PNR_PINS)"

save_stage floorplan
