# ------------------------------------------------------------------
# pin_strips.tcl: M5 kept off the register file pin edges
# ------------------------------------------------------------------

# The register file's M4 supply rails end 0.024 um short of its pin edge,
# and a third of its pins lie on a rail's line. An M5 track over the last
# 0.1 um of the macro lets the router drop a via onto such a pin there,
# which shorts to the rail's end. M5 is blocked over that strip while the
# router runs, so that these pins are reached from outside the macro, and
# the blockages are taken out again before the design is saved.
proc block_pin_strips {} {
  set block       [ord::get_db_block]
  set dbu         [[$block getTech] getDbUnitsPerMicron]
  set m5          [[$block getTech] findLayer M5]
  set strip_width [expr {round(0.1 * $dbu)}]
  set strips      {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set strip_x1 [expr {[$box xMax] - $strip_width}]
    } else {
      set strip_x1 [$box xMin]
    }
    set strip_x2 [expr {$strip_x1 + $strip_width}]
    lappend strips [odb::dbObstruction_create $block $m5 $strip_x1 [$box yMin] $strip_x2 [$box yMax]]
  }
  if {[llength $strips] == 0} {
    error "no register file macros found"
  }
  return $strips
}

proc free_pin_strips {strips} {
  foreach strip $strips {
    odb::dbObstruction_destroy $strip
  }
}

# Router markers and wiring faults, counted without the strips
proc count_routing_faults {drc_file} {
  detailed_route -check_only -output_drc $drc_file \
    -bottom_routing_layer M2 \
    -top_routing_layer M7
  set violations [detailed_route_num_drvs]
  set faults [check_wiring]
  puts "detailed route violations: $violations"
  puts "wiring faults: $faults"
  return [list $violations $faults]
}
