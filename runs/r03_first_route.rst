.. ------------------------------------------------------------------
.. r03_first_route.rst: first layout through detailed routing
.. ------------------------------------------------------------------

=====================================
R03 First layout through routing
=====================================

The first layout took a netlist of the eight-slice RTL through every
stage. Placement met the full-rate clock with +30.9 ps, the clock tree
with its repair left +8.4 ps setup and +6.6 ps hold, and global routing
had no overflow with +10.7 ps and +7.7 ps. The trial tree of the same
flow gave 333 ps of insertion from the PLL pins and 39 ps of skew in both
functional modes, against 380 and 60 ps.

The first detailed route stopped at once with DRT-0073: 4,254 macro pins
had no access point. No macro's lower edge lay on the M4 track grid
(0.012 + 0.048k um), and on the mirrored regfiles a via dropped from an
M5 track inside a pin reached the macro's own M4 supply rail, which ends
0.024 um from the pins. The floorplan script now puts every macro's lower
edge on a multiple of 2.16 um, which fits both the M4 tracks and the
rows, and shifts each macro by less than 0.048 um so that an M5 track
runs 0.006 um outside its pin edge.

The table below gives the detailed route's markers before and after.

==================================================  =======
Try                                                 Markers
==================================================  =======
macros where the floorplan put them                 no route
lower edges on the M4 grid                          1,955
and pin edges shifted off the M5 tracks (first)     425
final shift rule                                    32
with a 2 um row halo beside the macros              31
==================================================  =======

The 31 that remain all lie on slice regfile pin edges. Five pins of slice
5's way 0 line up with a supply rail, and their wires run into the macro's
obstruction. In slice 6's channel, cut-spacing and end-of-line markers lie
between two nets that cross the channel between the ways. The routed
utilization is 62.16% with 105,013 cells, and every layout check passes.
Timing after extraction was not reported in this run.
