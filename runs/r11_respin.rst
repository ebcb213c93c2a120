.. ------------------------------------------------------------------
.. r11_respin.rst: respin of the patched RTL on r09's floorplan
.. ------------------------------------------------------------------

=====================================
R11 Respin with the walker fix
=====================================

Run r11 is the respin of release 1.2: the RTL of release 1.1 (``rtl/``
with ``eco/lre_walker_superseding.patch``, as ``make eco-rtl`` writes it
to ``build/eco1/rtl``) synthesized (``make eco-synth``, 85,329 cells)
and taken through every stage of the frozen flow into ``build/respin``
by ``make respin-layout``. The floorplan is r09's, so the block keeps
the abstract of release 1.0.1 and the chip's integration does not
change. The routed netlist now derives from the very synthesis that the
equivalence check compares it with, which the walker ECO of r10 could
not give. The sign-off configuration is ``signoff/lre_respin.toml``.

1 Floorplan
===========

Outline, keep-out, rows, macro sites and orientations, the clock mux
region, the power grid and the clock root follow from the frozen
geometry (``FLOORPLAN_CELL_AREA``) and from the instance names, which
synthesis of the patched RTL keeps. ``place_pins`` chooses the pins from
the netlist's connections, however, and on the new netlist it moved
1,367 of the 1,402 signal pins. The respin therefore sets one variable
of its own, ``FLOORPLAN_PINS`` (``flow/respin.mk``): after
``floorplan.tcl`` the stage gives every signal pin the layer and
rectangle of r09's final DEF, from the list ``flow/r09_pins.tcl`` that
``flow/keep_pins.py`` writes. ``make respin-pins-check`` writes the list
again from r09's DEF and compares it, and its case with one pin moved by
a track fails. r09's stage inputs and command lines are unchanged, so
``make`` still builds r09 byte for byte.

On the respin's final DEF, sign-off's frozen check finds no change of
ports, pins, pin order or outline against r09's, and the layout check
passes: die 273.888 x 172.800 um, core 269.568 x 168.480 um, aspect
1.600, keep-out 56.052 x 44.280 um with no cell or lower wiring in it,
22 macros R0 or MY, pins on their edges on M4 to M7, 16 scan chains of
1,223 or 1,224 flops, and a routed utilization of 62.84% against 62.40%
in r09.

2 Layout
========

The table below gives the flow's own slack at each stage, r09 against
r11, in ps. From the clock tree on, the figures are each stage's report
of all six scenes in one session (``STAGE_scenes.rpt``), which the run
table uses too. Placement is timed at SS alone (``make pnr_timing`` on
each folder). Wires are estimated from the placement up to the tree,
taken from the global routes at global route, and extracted at the
final stage. Hold is the worst over the modes at FF.

=============  =======  ==============  ==============  ==============  ==============
Stage          Run      Setup full SS   Setup der. SS   Setup shift SS  Hold FF
=============  =======  ==============  ==============  ==============  ==============
placement      r09      +35.1           +132.8          +206.0          n/a
placement      r11      +43.7           +152.8          +201.1          n/a
clock tree     r09      +8.7            +24.1           +244.2          +7.0
clock tree     r11      +6.6            +6.6            +194.1          +6.7
global route   r09      +12.5           +26.2           +243.0          +9.3
global route   r11      +21.6           +23.0           +194.9          +6.5
final          r09      +26.5           +41.9           +242.6          +15.0
final          r11      +26.2           +27.2           +193.9          +14.9
=============  =======  ==============  ==============  ==============  ==============

Hold at SS stays above +16.9 ps at every stage of both runs, and setup
at FF above +144.8 ps. No stage had a negative slack or total in any
scene. Global routing ended with one track of overflow on one gcell
edge, as in r09, and detailed routing resolved it with no marker, so
the run went on to detailed routing. Detailed routing left hold at
+4.9 ps before the ECO stage (r09: +12.0 ps). The ECO stage added or
resized 599 cells, hold buffers nearly all, and rerouted 1,189 nets with
no marker (r09: 913 and 1,820), and it tapped ``core_clk_out`` from the
tree net ``clknet_5_2__f_clock_core_tree``, about 10.9 ps from the port
registers' mean by its own estimate (r09: 3.2 ps). The flow's drop
analysis reads 1.18% on ``VDD`` and 1.14% on ``VSS`` (estimates, the
macros having a typical view only). Floorplan to final took 34 minutes
at 4 threads a stage, and the GDS 12 more.

Nothing in the flow was changed to close r11. It closed at the stage
figures of r09, within 2.5 ps at the final stage in ``full`` and hold.
``derated`` at SS and ``shift`` read less than in r09 but keep 27.2 and
193.9 ps.

3 Worst paths
=============

The binding paths are of the same classes as in r09.

- ``full`` at SS, +26.2 ps: the input port ``mem_rsp_valid`` into the
  egress read-return stage (``u_egress.back_data[73]``), whose valid bit
  enables the stage's registers, with half the core period as its input
  delay.
- ``derated`` at SS, +27.2 ps: the register handshake's held request,
  from ``u_regs.access_index[0]`` to ``u_regs.core_rdata[17]``, bounded
  by ``set_max_delay`` at the full-rate period (833.3 ps) in every mode.
  At global route the same bound gave the worst ``full`` path too
  in the mode's own report (+22.5 ps, ``u_regs.access_index[7]`` to
  ``u_regs.ecc_corrected[31]``),
  through three hold buffers that the clock-tree stage's hold repair
  had put on it. In r09 this bound held 41.9 ps; the synthesis of the
  patched RTL builds the register file's read select in another order.
  The bound is tighter than the derated rate needs, as the record of
  r09 explains, and it stays.
- ``shift`` at SS, +193.9 ps: the clock mux's own enable loop in the
  PLL A domain (``u_clk_mux.enable_a`` to itself).
- Hold at FF, +14.9 ps: egress port data into its queue
  (``u_egress.port_data[203]`` to ``u_egress.queue_data[7][176]``). In
  r09 the worst flow hold path was the walker's commit count (+15.0 ps),
  and sign-off's was a slice's write tag into its macro (+13.2 ps).

4 Sign-off
==========

The sign-off command ran whole on r11 with ``--record`` (``signoff run
signoff/lre_respin.toml --record -j 8``), in the modes ``full``,
``derated`` and ``shift`` at SS, FF and typical. The verdict was
**SIGNOFF PASS**: 29 groups passed, and antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote its 25 figures to
``runs/signoff.csv``, which is committed with this record). The run took
1 hour 55 minutes, for most of its second hour beside ``.ci/run`` on a
clean checkout and then a build of r09 and r10 from that checkout. No row of ``signoff/pending`` names ``lre_respin``. The last
lines of its log:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 3741 s
   PASS  exceptions   3 of 3 items passed, 6869 s
   PASS  clocks       21 of 21 items passed, 6872 s
   PASS  constrained  26 of 26 items passed, 6873 s
   PASS  sdc          32 of 32 items passed, 6878 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lre_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check, which left 32 registers of the intake's CRC
record undecided on r10, decided every point on r11:

.. code-block:: text

   equiv registers  pass  19611 of 19611 registers' next states proved equal to the synthesised netlist
   equiv outputs    pass  668 of 668 outputs proved equal to the synthesised netlist
   equiv macros     pass  3546 of 3546 macro inputs proved equal to the synthesised netlist

The frozen check found no change of ports, pins, pin order or outline
against r09's final DEF. The ``rtl`` check, the routed netlist against
the patched RTL, proved 19,284 of 19,611 next states and passed the
other 327 compare points (the intake's corrected data among them) in 64
random runs of 20,000 cycles, as on r09 (321 points).

The table below gives the slack that sign-off read, by mode and corner,
in ps, with r09's whole run beside it.

==========  ==========  =========  ==========  =========
Scene       Setup r11   Hold r11   Setup r09   Hold r09
==========  ==========  =========  ==========  =========
full SS     +25.7       +34.9      +30.8       +35.4
full FF     +177.2      +14.5      +177.3      +13.2
full TT     +124.8      +22.3      +128.1      +23.2
derated SS  +37.5       +34.9      +53.4       +35.4
derated FF  +372.9      +14.5      +373.2      +13.2
derated TT  +281.1      +22.3      +280.4      +23.2
shift SS    +200.4      +34.9      +247.4      +35.4
shift FF    +378.7      +14.5      +397.8      +13.2
shift TT    +317.7      +22.3      +346.5      +23.2
==========  ==========  =========  ==========  =========

The worst setup path at SS in ``full`` is ``mem_rsp_valid`` into
``u_egress.back_data[73]``, and in ``derated`` the held-request bound
from ``u_regs.access_index[0]`` to ``u_regs.core_rdata[17]``, as in the
flow's timing. The worst hold path at FF is a scan shift path inside the
walker's replay stage (``u_walker.u_replay.s2_data[39]`` to the scan
input of ``s2_data[37]``), +14.5 ps, which rests on no macro view. In
r09 it was a slice's write tag into its macro (+13.2 ps).

Sign-off's other figures: 99,013 placed cells (85,329 synthesized),
power 279.9 mW at the workload (227.6 mW of it the macros' estimate),
static drop 1.02% on ``VDD`` and 0.97% on ``VSS``, port skew 128 ps (the
worst is ``scan_clk`` in ``shift``; 7.7 ps in ``full`` at SS against a
bound of 41.7 ps), DRC clean on 101 of the die's 504 windows, line and
branch coverage 99.56% and 99.09%, and 29 of 30 and 20 of 20 mutants
caught. The surviving mutant is the one at ``lre_walker.sv`` line 465
that r09's runs left too. The drop and every figure through the macros
are estimates, since the macros have a typical view only.
``clock_skew_ns`` (0.305) and ``clock_latency_ns`` (0.323) are measured
as the record of r09 describes, not as the targets are.

5 Own checks
============

``make respin-checks`` passed on r11, and ``make respin-eqcheck-routed``
proved the routed netlist EQUIVALENT to the patched RTL's synthesis,
which ``make eco-eqcheck`` proves equal to the patched RTL. The table
below gives the results.

=================================  ==============================================
Check                              Result on r11
=================================  ==============================================
Layout check, routed               utilization 62.84%, aspect 1.600, keep-out,
                                   pin edges and layers, macros R0 or MY, pass
Pins against r09's list            1,402 pins equal (both pin checks), cases fail
Clock tree, full at SS             insertion 358.2 ps, skew 32.9 ps
Clock tree, derated at SS          insertion 356.4 ps, skew 32.9 ps
Forwarded clock                    -0.1 ps at SS, -2.6 ps at FF from the mean
SLVT share                         9.8%
Scan                               16 chains traced and shifted
Four-state reset                   pass at full and derated rate
Port rates                         1.000 beats a cycle on every data port
Rate switching, routed netlist     39 switches, 11 reversals, and four mux
                                   seeds of 300 switches, no phase under 416.7 ps
XOR and XNOR arcs                  36,576 arcs timed at both corners, no miss
Gate-level ``wrap``                pass, and its case fails
Walker-age probe, routed netlist   pass (the checkpoint sets the kept number)
Limit candidate, routed netlist    candidate taken at 1252.9 ns, case loses it
Hand-off read-back                 three SDCs within 1 ps, four models with 16 of
                                   16 arcs within 5 ps or 3%, LEF against GDS
=================================  ==============================================

The static phases at the mux output in ``full`` at SS are 422.2 ps high
and 406.6 ps low with the late and early derates set against each
other, as in r09 (422.1 and 406.8 ps).

6 Hand-off views
================

``make handoff-compare`` compared r11's views with r09's. The LEF is
equal. The models hold the same pins and arcs, apart from the launch
clock of ``scan_out[2]`` and ``scan_out[5]``, whose chains now end on
flops of the other domain, and their arcs moved as section 6 of the
integration notes gives: at most -175.2 ps on an input setup constraint
at SS and +77.8 ps on a clock-to-output arc at FF. Several
``mem_rsp_data`` inputs now carry up to 32.4 fF, because the repair
moved their first buffer toward the egress stage.

7 Releases side by side
=======================

The table below sets the three releases' layouts against each other,
from each one's whole sign-off run with ``--record`` and its own checks.

=================================  ============  ============  ============
Figure                             r09 (1.0.1)   r10 (1.1)     r11 (1.2)
=================================  ============  ============  ============
Netlist of the layout              synthesis     r09 and ECO   synthesis of
                                   of ``rtl/``   cells         patched RTL
Setup, full at SS (ps)             +30.8         +22.8         +25.7
Hold, FF (ps)                      +13.2         +13.2         +14.5
Placed cells                       98,296        98,501        99,013
Routed utilization                 62.40%        62.45%        62.84%
Insertion, skew, full SS (ps)      356.6, 42.2   356.6, 42.2   358.2, 32.9
Power at the workload (mW)         279.3         279.3         279.9
Equivalence, registers decided     all           all but 32    all
Walker-age probe                   fails         passes        passes
Sign-off verdict, record run       PASS          FAIL (tool    PASS
                                                 row)
=================================  ============  ============  ============

8 Rebuild
=========

``.ci/run`` on a clean checkout of commit bc2eb05, with an empty home
folder, passed in 30 minutes (1,798 s) beside this record run, and gave
r11's routed netlist (MD5 ``d35a063b...``) and DEF (``436775ce...``)
byte for byte. On the same checkout, ``make synth final
build/pnr/final.gds eco-rtl eco-synth eco-logic eco-final eco-gds``
then built r09 and r10 in 52 minutes, and their routed netlists and
DEFs equal those of releases 1.0.1 (``3080a4fb...``, ``14ec5b4d...``) and
1.1 (``e0d8f5eb...``, ``5820b5f5...``) byte for byte, so the respin's
flow changes left both unchanged.

9 Release bars on the same build
================================

The sign-off command then ran with ``--release`` on the same files
(``signoff run signoff/lre_respin.toml --release -j 8``), on the machine
alone for most of its time. It ended in **SIGNOFF PASS** with 30 groups
passed and all 27 recorded figures matched, in 2 hours 2 minutes. This
is not the release run of release 1.2, which ``make signoff RELEASE=1``
makes from a clean checkout of the release commit. The last lines of its
log:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3377 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS lre_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

Beside it, the checks that ``make signoff`` runs on r09 and the ECO
after the respin's (``make eqcheck util util_routed check-route
eqcheck-routed early eco-edits-case eco-check-route
eco-eqcheck-routed``) passed in 15 minutes.

10 Not run or not judged
========================

The release run of release 1.2 (``make signoff RELEASE=1`` from a clean
checkout of the release commit) was not run with this record. DRC ran
on the 101 windows that sign-off draws, not the whole die, and the kit
has no antenna rules. The ``rtl`` check rests on random cycles for 327
of 63,043 compare points. The ``wrap`` run is not counted by a release
run. Timing through the macros, power and drop rest on the macros'
typical views and are estimates.
