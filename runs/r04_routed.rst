.. ------------------------------------------------------------------
.. r04_routed.rst: first clean route of the eight-slice RTL
.. ------------------------------------------------------------------

=====================================
R04 First clean route
=====================================

Run r04 took the netlist synthesized from commit a025db4 through every
stage of the flow, with M5 blocked over each regfile's pin strip during
detailed routing (commit of the same name in ``flow/detailed_route.tcl``).
The regfile's M4 supply rails end 0.024 um short of its pin edge, and in
r03 a via dropped from an M5 track over that strip shorted five pins that
line up with a rail. With the strip blocked the route ends with no
marker, and the strip's obstructions are removed before the database is
saved.

The table below gives the slack after extraction, by mode and corner.

==========  ==========  =========
Scene       Setup (ps)  Hold (ps)
==========  ==========  =========
full SS     +31.0       +12.8
full FF     +187.4      -3.8
derated SS  +31.0       +12.4
derated FF  +382.5      -4.1
shift SS    +221.7      +19.3
shift FF    +387.2      +0.2
==========  ==========  =========

The tree of this run, on estimated wires at SS, put registers between
321.0 and 342.2 ps from the PLL pin and macros between 313.6 and 328.9 ps,
so insertion is 342 ps and the spread over every sink 29 ps. The routed
utilization is 62.30% with 96,666 cells, 8.3% of them SLVT, on a core of
269.568 by 168.48 um, and every floorplan and scan check of
``flow/check_layout.py`` passes.

Two misses remain. Hold at FF is 4 ps short in both functional modes,
because the repair after global routing worked on estimated wires and
left about 5 ps that extraction took away. A hold ECO on the routed
database is the next step. The project's scan shift simulation could not
run: the flow's chain map writes flop names with escaped brackets that
the netlist written from the layout does not match.
