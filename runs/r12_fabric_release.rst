.. ------------------------------------------------------------------
.. r12_fabric_release.rst: respin with the AHB slave's reset repair
.. ------------------------------------------------------------------

=====================================
R12 Respin with the AHB slave repair
=====================================

Run r12 is the respin of release 1.3: ``rtl/`` with both patches of
``eco/``, the walker patch of release 1.1 and
``eco/lre_regs_fabric_release.patch``, which ``make eco-rtl`` applies in
that order to ``build/eco1/rtl``. The patched RTL is synthesized (``make
eco-synth``, 83,880 cells without the macros) and taken through every
stage of the frozen flow into ``build/respin`` by ``make
respin-layout``, on r09's floorplan and signal pins as r11 was. The
sign-off configuration is ``signoff/lre_respin.toml`` with the limits of
the earlier releases.

1 The fault
===========

On a bus whose ``HREADY`` is high while no data phase is pending, the
AHB slave of releases 1.0 to 1.2 dropped a transfer whose address phase
came at the second ``hclk`` edge after ``hresetn`` rose. Its state
machine was reset by the output of the fabric reset synchronizer, which
releases at that edge, or one edge later when the rise falls in its
setup window. The data phase then ended OKAY with no effect, and a read
returned the last value read before the reset. ``ahb_hreadyout`` was
also held low in reset, against AMBA 3 AHB-Lite Protocol Specification,
section 7.1.2. The testbench drove ``ahb_hready`` from the slave's own
``ahb_hreadyout`` and left the master out of reset, so no run met either
case.

2 The repair
============

A transfer taken while the synchronizer still holds the slave in reset
now holds the slave out of reset for two ``hclk`` edges, which cover the
release, and is served or answered with ERROR like any other. While the
slave is held in reset, ``ahb_hreadyout`` is high and ``ahb_hresp`` low.
The two flops that mark such a transfer have no reset, because the raw
``hresetn`` may reach only its synchronizer (sign-off's ``reset``
crossing scheme), and the idle bus clears them in the first two edges of
a reset. The port check of the testbench therefore judges the slave's
outputs from the third ``hclk`` edge of each reset. Section 8.4 of the
specification gives the behaviour and its two limits.

Two new runs of the top-level testbench, ``fabric_release`` and
``fabric_reset``, fail on release 1.2's RTL and pass on the patched RTL
and on r12's routed netlist (``make fabric-release fabric-release-case
netlist-fabric-release netlist-fabric-release-case``, section 3.3 of the
testbench notes).

A first variant ended the window with the raw ``hresetn`` as well, so
that the outputs were known from power-up. Its synthesis read -594.8 ps
at SS, and its placement -613.5 ps, on the path from ``hresetn`` to
``ahb_hreadyout``, which the reset ports' bound of one full-rate period
(833.3 ps) leaves with the output's budget taken off. It also broke the
rule that the raw reset reaches only its synchronizer. That run, r13,
was stopped when global routing failed with 59 tracks of overflow, and
the variant was dropped.

3 Layout
========

The table below gives the flow's own slack at each stage, r11 against
r12, in ps, read as the record of r11 reads it: placement at SS alone,
and from the clock tree on the stage's report of all six scenes. Hold is
the worst over the modes at FF.

=============  =======  ==============  ==============  ==============  ==============
Stage          Run      Setup full SS   Setup der. SS   Setup shift SS  Hold FF
=============  =======  ==============  ==============  ==============  ==============
placement      r11      +43.7           +152.8          +201.1          n/a
placement      r12      +50.8           +87.5           +224.5          n/a
clock tree     r11      +6.6            +6.6            +194.1          +6.7
clock tree     r12      +2.9            +22.7           +222.9          +6.9
global route   r11      +21.6           +23.0           +194.9          +6.5
global route   r12      +5.5            +21.5           +221.2          -2.0
final          r11      +26.2           +27.2           +193.9          +14.9
final          r12      +10.8           +22.3           +217.2          +14.3
=============  =======  ==============  ==============  ==============  ==============

No stage had a negative setup slack. Global routing left one track of
overflow on one gcell edge, as r09 and r11 did, and hold at FF read
-2.0 ps on the global routes, within what the ECO stage repairs, so the
run went on to detailed routing, which resolved the overflow with no
marker. The ECO stage added or resized 879 cells and rerouted 1,743
nets with no marker (r11: 599 and 1,189), and it tapped
``core_clk_out`` from ``clknet_5_9__f_clock_core_tree``, about 3.2 ps
from the port registers' mean by its own estimate. The flow's drop
analysis reads 1.08% on ``VDD`` and 1.04% on ``VSS`` (estimates).
Placement and the clock tree are new, so the final ``full`` slack came
out 15.4 ps below r11's while staying positive. Nothing in the flow was
changed to close r12.

A later ``make pnr_timing`` on the respin's folder without the respin's
pin setting rebuilt its stages up to placement on place_pins' own pins.
``make respin-place`` then rebuilt them with r09's pins, and the placed
database equalled the one that the clock-tree stage had read (SHA-256
``20db6e10...``), so the later stages stand. The placement row above is
from that rebuild.

4 Sign-off
==========

The sign-off command ran whole on r12 with ``--record`` (``signoff run
signoff/lre_respin.toml --record -j 12``), in the modes ``full``,
``derated`` and ``shift`` at SS, FF and typical. The verdict was
**SIGNOFF PASS**: 29 groups passed, and antenna, rebuilt, levels, faults
and record had nothing to judge (record wrote its 25 figures to
``runs/signoff.csv``, which is committed with this record). The run took
1 hour 6 minutes, beside ``make respin-checks`` and then ``.ci/run`` on
a clean checkout. The bench files then held the ``fabric_reset`` check
at 1 ps after the fall of ``hresetn``, which section 5 moved to 50 ps;
the twelve runs of the design description and the workload's figures do
not depend on it. No row of ``signoff/pending`` names ``lre_respin``.
The last lines of its log:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 3952 s
   PASS  constrained  26 of 26 items passed, 3953 s
   PASS  clocks       21 of 21 items passed, 3953 s
   PASS  sdc          32 of 32 items passed, 3955 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lre_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The equivalence check decided every register of the routed netlist
against the patched RTL's synthesis, and the frozen check found no
change of ports, pins, pin order or outline against r09's final DEF:

.. code-block:: text

   equiv registers  pass  19613 of 19613 registers' next states proved equal to the synthesised netlist
   equiv outputs    pass  668 of 668 outputs proved equal to the synthesised netlist
   equiv macros     pass  3546 of 3546 macro inputs proved equal to the synthesised netlist

The ``rtl`` check, the routed netlist against the patched RTL, proved
19,292 of 19,613 next states and passed the other 321 compare points
(the intake's corrected data) in 64 random runs of 20,000 cycles.

The table below gives the slack that sign-off read, by mode and corner,
in ps, with r11's whole run beside it.

==========  ==========  =========  ==========  =========
Scene       Setup r12   Hold r12   Setup r11   Hold r11
==========  ==========  =========  ==========  =========
full SS     +11.5       +35.2      +25.7       +34.9
full FF     +173.7      +12.9      +177.2      +14.5
full TT     +120.3      +23.1      +124.8      +22.3
derated SS  +37.0       +35.2      +37.5       +34.9
derated FF  +369.4      +12.9      +372.9      +14.5
derated TT  +284.1      +23.1      +281.1      +22.3
shift SS    +224.7      +35.2      +200.4      +34.9
shift FF    +386.1      +12.9      +378.7      +14.5
shift TT    +331.4      +23.1      +317.7      +22.3
==========  ==========  =========  ==========  =========

The worst setup path at SS in ``full`` is the input ``mem_rsp_valid``
into ``u_egress.back_data[49]``, the class of r11's worst path, whose
valid bit enables the read-return stage's registers with half the core
period as its input delay. In ``derated`` it is the held-request bound
of 833.3 ps from ``u_regs.access_wdata[0]`` to ``u_regs.cfg_start``, and
in ``shift`` the clock mux's own enable loop. The worst hold path at FF
is a slice's write tag into its macro
(``g_slice[7].u_slice.write_tag_q[23]`` to ``wdata_in[24]``), +12.9 ps,
the class of r09's (+13.2 ps), which rests on the macro's typical view.

Sign-off's other figures: 97,789 placed cells (83,880 synthesized),
power 279.6 mW at the workload (227.6 mW of it the macros' estimate),
static drop 1.02% on ``VDD`` and 0.96% on ``VSS``, port skew 107 ps (the
worst is ``scan_clk`` in ``shift``; 8.1 ps in ``full`` at SS against a
bound of 41.7 ps), DRC clean on 101 of the die's 504 windows, line and
branch coverage 99.56% and 99.09%, and 29 of 30 and 20 of 20 mutants
caught. The surviving mutant is the one at ``lre_walker.sv`` line 465
that r09's and r11's runs left too. The drop and every figure through
the macros are estimates, since the macros have a typical view only.

5 Own checks
============

``make respin-checks`` ran on r12 beside the record run. The layout,
pin, clock tree, SLVT, four-state reset, port rate, rate switching,
arc, gate-level ``wrap``, walker-age and hand-off checks passed. Three
failed, each for a cause outside the layout, and passed once the cause
was mended: the scan trace, which read a chain map rewritten by the
rebuild of section 3 (``make check-scan`` passed on the restored map);
the limit-candidate case, whose edit named a cell of the dropped
variant's synthesis (it names ``_127167_`` now, and the case loses the
candidate); and ``fabric_reset`` on the routed netlist, which judged the
outputs 1 ps after the fall of ``hresetn``, inside the 10 ps that the
netlist models give a flop (it judges them from 50 ps now and passes).
``make respin-eqcheck-routed`` and ``make eco-eqcheck`` proved the
routed netlist equal to the patched RTL's synthesis, and that equal to
the patched RTL. The table below gives the results.

=================================  ==============================================
Check                              Result on r12
=================================  ==============================================
Layout check, routed               utilization 62.50%, aspect 1.600, keep-out,
                                   pin edges and layers, macros R0 or MY, pass
Pins against r09's list            1,402 pins equal (both pin checks), cases fail
Clock tree, full at SS             insertion 352.2 ps, skew 32.0 ps
Clock tree, derated at SS          insertion 350.8 ps, skew 32.0 ps
Forwarded clock                    +7.9 ps at SS, +5.5 ps at FF from the mean
SLVT share                         8.3%
Scan                               16 chains traced and shifted
Four-state reset                   pass at full and derated rate
Port rates                         1.000 beats a cycle on every data port
Rate switching, routed netlist     39 switches, 11 reversals, and four mux
                                   seeds of 300 switches, no phase under 416.7 ps
XOR and XNOR arcs                  36,152 arcs timed at both corners, no miss
Gate-level ``wrap``                pass, and its case fails
Walker-age probe, routed netlist   pass (the checkpoint sets the kept number)
Limit candidate, routed netlist    candidate taken at 1252.9 ns, case loses it
AHB runs, routed netlist           both pass; both fail on r09's netlist
Hand-off read-back                 three SDCs within 1 ps, four models with 16 of
                                   16 arcs within 5 ps or 3%, LEF against GDS
=================================  ==============================================

The static phases at the mux output in ``full`` at SS are 422.0 ps high
and 406.9 ps low with the late and early derates set against each
other (r11: 422.2 and 406.6 ps).

6 Hand-off views
================

``make handoff-compare`` compared r12's views with r09's. The LEF is
equal. The models hold the same pins and arcs. The largest moves are
-158.0 ps on the setup constraint of ``scan_in[6]`` at SS in
``derated`` (-154.4 ps in ``full``), and +60.4 ps on the clock-to-output
arc of ``ahb_hrdata[29]`` at FF (+130.9 ps at SS). Several
``mem_rsp_data`` inputs carry up to 29.7 fF (``mem_rsp_data[134]``),
because the repair after placement moved their first buffer toward the
egress stage, against under 1.2 fF in r09's models. Section 6 of the
integration notes gives the views.

7 Releases side by side
=======================

The table below sets the layouts of releases 1.0.1, 1.2 and 1.3 against
each other, from each one's whole sign-off run with ``--record`` and
its own checks.

=================================  ============  ============  ============
Figure                             r09 (1.0.1)   r11 (1.2)     r12 (1.3)
=================================  ============  ============  ============
RTL                                ``rtl/``      walker patch  both patches
Setup, full at SS (ps)             +30.8         +25.7         +11.5
Setup, derated at SS (ps)          +53.4         +37.5         +37.0
Hold, FF (ps)                      +13.2         +14.5         +12.9
Placed cells                       98,296        99,013        97,789
Routed utilization                 62.40%        62.84%        62.50%
Insertion, skew, full SS (ps)      356.6, 42.2   358.2, 32.9   352.2, 32.0
Power at the workload (mW)         279.3         279.9         279.6
Static drop, VDD (estimate)        1.02%         1.02%         1.02%
Walker-age probe                   fails         passes        passes
AHB runs at ``hresetn``            fail          fail          pass
Sign-off verdict, record run       PASS          PASS          PASS
=================================  ============  ============  ============

8 Release run
=============

``make signoff RELEASE=1`` ran as one command from a clean checkout of
commit 383f78a, the release commit, in its own build folder with an
empty home folder. It rebuilt r09 and r12 side by side, and both routed
netlists and DEFs equal the ones above byte for byte (r09
``3080a4fb...`` and ``14ec5b4d...``, r12 ``7edf3f3f...`` and
``904742c0...``). The sign-off command with ``--release -j 10`` ended in
**SIGNOFF PASS**, with ``make respin-checks``, ``make
respin-eqcheck-routed`` and ``make eco-eqcheck`` passing beside it, and
the target ended in ``make signoff: PASS`` after 1 hour 13 minutes. The
last lines of the command's log:

.. code-block:: text

   PASS  sdc          32 of 32 items passed, 3175 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS lre_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first start from commit 731777b stopped after 20 seconds, before any
layout: under ``make -j 2`` the layout of r09 hashed its netlist before
synthesis had written it. Commit 383f78a runs the two in order and
changes nothing else that the build reads.

9 Not run or not judged
=======================

DRC ran
on the 101 windows that sign-off draws, not the whole die, and the kit
has no antenna rules. The ``rtl`` check rests on random cycles for 321
of 63,049 compare points. The ``wrap`` run and the two AHB runs are
extra benches, which a release run does not count and sign-off's
netlist check does not run; ``make netlist-fabric-release`` and ``make
netlist-wrap`` run them on the routed netlist. Timing through the
macros, power and drop rest on the macros' typical views and are
estimates.
