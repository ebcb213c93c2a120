.. ------------------------------------------------------------------
.. r14_release_window.rst: respin with the release window mended
.. ------------------------------------------------------------------

=========================================
R14 Respin with the release window mended
=========================================

Run r14 is the respin of release 1.4: ``rtl/`` with the three patches of
``eco/``, the walker patch of release 1.1,
``eco/lre_regs_fabric_release.patch`` of release 1.3 and
``eco/lre_regs_release_window.patch``, which ``make eco-rtl`` applies in
that order to ``build/eco1/rtl``. The patched RTL is synthesized (``make
eco-synth``, 83,405 cells without the macros) and taken through every
stage of the flow into ``build/respin`` by ``make respin-layout``, on
r09's floorplan and signal pins as r11 and r12 were. The sign-off
configuration is ``signoff/lre_respin.toml`` with the limits of the
earlier releases.

1 The fault
===========

Release 1.3 let a transfer taken before the fabric reset synchronizer
released hold the AHB slave out of reset for two ``hclk`` edges. Those
edges ran on when ``hresetn`` was asserted again inside them. A write
whose address phase came at the second edge after ``hresetn`` rose, with
``hresetn`` falling again before the third, reached state
``FABRIC_REQUEST`` at the third edge. There the slave loaded
``access_wdata`` from ``ahb_hwdata`` and raised its request to the core,
because the acknowledge was low. The master had been reset in the data
phase and drove other data by then, which AMBA 3 AHB-Lite Protocol
Specification, section 7.1.2, allows, so ``PACE`` or ``IRQ_ENABLE``
took a value that no master wrote. The ``hresetn`` row of section 8.4
of the specification allows only the old value or the written one.

2 The repair
============

``eco/lre_regs_release_window.patch`` holds the request to the core,
and the load of ``access_wdata``, in ``FABRIC_REQUEST`` until the
synchronizer output is high. That output falls as soon as ``hresetn`` is
asserted, so a transfer that a new reset cuts never reaches the core,
takes no ``ahb_hwdata`` of that reset, and is abandoned when the two
edges end. A transfer taken before a release at the second or third
edge waits with ``ahb_hreadyout`` low until the release and is then
served. The two flops of the window and the raw ``hresetn`` are
untouched, so ``ahb_hreadyout`` is low, or ``ahb_hresp`` high, for at
most two ``hclk`` cycles of such a reset, as before. Section 8.4 of the
specification and section 1.6 of the interface specification state the
behaviour, and row R23 of the design review records it.

The new run ``fabric_reassert`` of the top-level testbench (section 3.3
of the testbench notes) takes a write of ``PACE`` or ``IRQ_ENABLE`` at
the second edge and asserts ``hresetn`` again before the third, fourth
or fifth edge, while the master drives random ``ahb_hwdata``. It fails
on release 1.3's RTL (``make fabric-window-case``) and on r12's routed
netlist (``make netlist-fabric-window-case
NETLIST_WINDOW_CASE=...``, given r12's ``final.v`` by hand), in every
case before the third edge:

.. code-block:: text

   ERROR 810.047 ns: fabric reassert, new reset 0.250 ns before edge 3, release at edge 2
   (rise 1.859 ns after an hclk edge): PACE reads 0000333b, neither the old value nor the
   written one (old 000048e6, written d095603e)

On the patched RTL and on r14's routed netlist it passes. Before the
third edge all twelve cases keep the old value, before the fourth six
keep it and six take the written one (the release at the third edge
and at the second), and before the fifth all twelve take the written
one. The slave was busy at two ``hclk`` edges of the new reset at most.

Sign-off's coverage build first took one offset of the run as an
integer, from an assignment pattern of reals, so the new reset fell on
the edge itself and the bench's own ``ahb_hwdata`` raced the sample.
The bench now sets the offsets one by one, and both simulators give the
same 36 cases.

3 Layout
========

The table below gives the flow's own slack at each stage, r12 against
r14, in ps: placement at SS alone, and from the clock tree on the
stage's report of all six scenes. Hold is the worst over the modes at
FF.

=============  =======  ==============  ==============  ==============  ==============
Stage          Run      Setup full SS   Setup der. SS   Setup shift SS  Hold FF
=============  =======  ==============  ==============  ==============  ==============
placement      r12      +50.8           +87.5           +224.5          n/a
placement      r14      +31.0           +99.6           +223.9          n/a
clock tree     r12      +2.9            +22.7           +222.9          +6.9
clock tree     r14      +4.8            +4.8            +220.3          +5.1
global route   r12      +5.5            +21.5           +221.2          -2.0
global route   r14      +22.9           +22.9           +221.8          +10.7
final          r12      +10.8           +22.3           +217.2          +14.3
final          r14      +26.8           +26.8           +222.1          +14.6
=============  =======  ==============  ==============  ==============  ==============

Synthesis read -124.3 ps with ideal clocks (r12: -81.7 ps), on the
walker's window count (``u_walker.phase[0]`` to
``u_walker.window_used[7]``). The changed slave is in the ``hclk``
domain and far from it, but a new synthesis builds the whole netlist
again. Placement repair closed it. Global routing left 2 tracks of
overflow on 2 gcell edges, which detailed routing resolved with no
marker. The ECO stage added or resized 960 cells and rerouted 1,881
nets with no marker, and it tapped ``core_clk_out`` from
``clknet_5_1__f_clock_core_tree``, about 0.8 ps from the port registers'
mean by its own estimate. The flow's drop analysis reads 1.28% on
``VDD`` and 1.09% on ``VSS`` (estimates).

The first whole sign-off run on r14 failed one item of the electrical
check:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 794 s
           fail port_buffers: 12 ports meet logic with no buffer or pad between:
           fg_req_addr[33], fg_req_data[122], fg_req_data[131], fg_req_data[146],
           fg_req_data[149] and 7 more

Setup repair in placement had rebuffered these twelve inputs and left
each port joined straight to an ``AO32x1`` cell as well as to the new
buffer. The ECO stage on the routed database now inserts a
``BUFx4f_ASAP7_75t_SL`` at every signal port whose net reaches a cell
other than a buffer or inverter, leaving out the clock ports, which
placement buffers, and ``scan_en`` and ``test_mode``, which case
analysis holds in every mode. On r14 it buffered exactly the twelve
ports, and the stage's slack stayed as the table gives. On r09's routed
database it finds no port, and its ECO database and DEF came out byte
for byte as before. The run was stopped after its routing group, and
the whole run was made again on the mended layout. No other group had
failed.

4 Sign-off
==========

The sign-off command ran whole on r14 with ``--record`` (``make -j 2
signoff-command signoff-checks RECORD=1 SIGNOFF_JOBS=12``, that is
``signoff run signoff/lre_respin.toml --record -j 12`` beside ``make
respin-checks respin-eqcheck-routed eco-eqcheck``), in the modes
``full``, ``derated`` and ``shift`` at SS, FF and typical. The verdict
was **SIGNOFF PASS**: 29 groups passed, and antenna, rebuilt, levels,
faults and record had nothing to judge (record wrote its 25 figures to
``runs/signoff.csv``, which is committed with this record). The run
took 43 minutes. No row of ``signoff/pending`` names ``lre_respin``.
The last lines of its log:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 2590 s
   PASS  clocks       21 of 21 items passed, 2591 s
   PASS  constrained  26 of 26 items passed, 2591 s
   PASS  sdc          32 of 32 items passed, 2592 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lre_respin: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The electrical check found a buffer at every port:

.. code-block:: text

   port_buffers : 0 ports meet logic with no buffer or pad between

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
in ps, with r12's whole run beside it.

==========  ==========  =========  ==========  =========
Scene       Setup r14   Hold r14   Setup r12   Hold r12
==========  ==========  =========  ==========  =========
full SS     +34.1       +34.7      +11.5       +35.2
full FF     +183.9      +13.6      +173.7      +12.9
full TT     +133.8      +22.4      +120.3      +23.1
derated SS  +34.2       +34.7      +37.0       +35.2
derated FF  +379.6      +13.6      +369.4      +12.9
derated TT  +275.9      +22.4      +284.1      +23.1
shift SS    +226.7      +34.7      +224.7      +35.2
shift FF    +385.7      +13.6      +386.1      +12.9
shift TT    +330.3      +22.4      +331.4      +23.1
==========  ==========  =========  ==========  =========

The worst setup path at SS in ``full`` is the input ``mem_rsp_valid``
into ``u_egress.back_ecc[8]``, the class of r12's worst path. In
``derated`` it is the held-request bound of 833.3 ps from
``u_regs.access_index[6]`` to ``u_regs.ecc_corrected[18]``, and in
``shift`` the clock mux's own enable loop. The worst hold path at FF is
a slice's write tag into its macro
(``g_slice[1].u_slice.write_tag_q[11]`` to ``wdata_in[12]``), +13.6 ps,
the class of r12's (+12.9 ps), which rests on the macro's typical view.

Sign-off's other figures: 96,447 placed cells (83,405 synthesized),
power 279.8 mW at the workload (227.6 mW of it the macros' estimate),
static drop 1.02% on ``VDD`` and 0.96% on ``VSS``, port skew 117.8 ps
(the worst is ``scan_clk`` in ``shift``; 15.4 ps in ``full`` at SS
against a bound of 41.7 ps), DRC clean on 101 of the die's 504 windows,
line and branch coverage 99.56% and 99.09%, and 29 of 30 and 20 of 20
mutants caught. The surviving mutant is the one at ``lre_walker.sv``
line 465 that the runs of r09, r11 and r12 left too. The drop and every
figure through the macros are estimates, since the macros have a
typical view only.

5 Own checks
============

``make respin-checks`` ran on r14 beside the record run and passed,
and ``make respin-eqcheck-routed`` and ``make eco-eqcheck`` proved the
routed netlist equal to the patched RTL's synthesis, and that equal to
the patched RTL. Every check that must fail on a bad input failed as
expected. The table below gives the results.

=================================  ==============================================
Check                              Result on r14
=================================  ==============================================
Layout check, routed               utilization 62.29%, aspect 1.600, keep-out,
                                   pin edges and layers, macros R0 or MY, pass
Pins against r09's list            1,402 pins equal (both pin checks), cases fail
Clock tree, full at SS             insertion 356.3 ps, skew 39.6 ps
Clock tree, derated at SS          insertion 352.1 ps, skew 39.6 ps
Forwarded clock                    +8.7 ps at SS, +5.3 ps at FF from the mean
SLVT share                         11.1%
Scan                               16 chains traced and shifted
Four-state reset                   pass at full and derated rate
Port rates                         1.000 beats a cycle on every data port
Rate switching, routed netlist     39 switches, 11 reversals, and four mux
                                   seeds of 300 switches, no phase under 416.7 ps
XOR and XNOR arcs                  36,696 arcs timed at both corners, no miss
Gate-level ``wrap``                pass, and its case fails
Walker-age probe, routed netlist   pass (the checkpoint sets the kept number)
Limit candidate, routed netlist    candidate taken at the limit, case loses it
                                   (edit on ``_138611_``)
AHB runs, routed netlist           all three pass; the first two fail on r09's
                                   netlist
Hand-off read-back                 three SDCs within 1 ps, four models with 16 of
                                   16 arcs within 5 ps or 3%, LEF against GDS
=================================  ==============================================

The static phases at the mux output in ``full`` at SS are 422.2 ps high
and 406.7 ps low with the late and early derates set against each other
(r12: 422.0 and 406.9 ps). Synthesis renumbered its cells, so the edit
of the limit-candidate case now names ``_138611_``, the AND2 that forms
the checkpoint clamp's term with the candidate flop's output.

6 Hand-off views
================

``make handoff-compare`` compared r14's views with r09's. The LEF is
equal. The models hold the same 1,402 pins and 2,764 arcs. The largest
moves are +198.2 ps on the clock-to-output arc of ``ahb_hresp`` at SS,
whose output the slave's reset term now gates (as in r12), and +99.1 ps
on ``ahb_hrdata[15]`` at FF. The new synthesis ends scan chain 3 on a
flop of the core clock, so ``scan_out[3]`` is launched by ``clk_pll_a``
in the functional models where r09's is launched by ``hclk``. Input pins
carry up to 30.1 fF (``test_mode``) in r14's SS models, and 283 inputs
carry over 5 fF (r09: up to 26.2 fF on ``ahb_hwdata[17]``, 204 inputs;
r12: up to 31.8 fF on ``mem_rsp_data[144]``). Section 6 of the
integration notes gives the views.

7 Releases side by side
=======================

The table below sets the layouts of releases 1.0.1, 1.3 and 1.4 against
each other, from each one's whole sign-off run with ``--record`` and
its own checks.

=================================  ============  ============  =============
Figure                             r09 (1.0.1)   r12 (1.3)     r14 (1.4)
=================================  ============  ============  =============
RTL                                ``rtl/``      two patches   three patches
Setup, full at SS (ps)             +30.8         +11.5         +34.1
Setup, derated at SS (ps)          +53.4         +37.0         +34.2
Hold, FF (ps)                      +13.2         +12.9         +13.6
Placed cells                       98,296        97,789        96,447
Routed utilization                 62.40%        62.50%        62.29%
Insertion, skew, full SS (ps)      356.6, 42.2   352.2, 32.0   356.3, 39.6
Power at the workload (mW)         279.3         279.6         279.8
Static drop, VDD (estimate)        1.02%         1.02%         1.02%
AHB runs at ``hresetn``            fail          two pass,     pass
                                                 one fails
Sign-off verdict, record run       PASS          PASS          PASS
=================================  ============  ============  =============

8 Release run
=============

``make signoff RELEASE=1`` ran as one command from a clean checkout of
commit 604c663, the release commit, in its own build folder with an
empty home folder. It rebuilt r09 and r14 side by side, and both routed
netlists and DEFs equal the ones above byte for byte (r09
``3080a4fb...`` and ``14ec5b4d...``, r14 ``e31ea254...`` and
``5cf1cbc7...``). The sign-off command with ``--release -j 10`` ended in
**SIGNOFF PASS**, with ``make respin-checks``, ``make
respin-eqcheck-routed`` and ``make eco-eqcheck`` passing beside it, and
the target ended in ``make signoff: PASS`` after 59 minutes 49 seconds.
The last lines of the command's log:

.. code-block:: text

   PASS  sdc          32 of 32 items passed, 2626 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS lre_respin: 30 passed; not applicable: antenna, rebuilt, levels, faults

9 Not run or not judged
=======================

DRC ran on the windows that sign-off draws, not the whole die, and the
kit has no antenna rules. The ``rtl`` check rests on random cycles for
321 of 63,049 compare points. The ``wrap`` run and the three AHB runs
are extra benches, which a release run does not count and sign-off's
netlist check does not run; ``make netlist-fabric-release`` and ``make
netlist-wrap`` run them on the routed netlist. ``fabric_reassert`` does
not let the new reset fall within 0.2 ns after an ``hclk`` edge or
0.25 ns before one, and it changes ``ahb_hwdata`` once a cycle, 0.1 ns
after the edge. Timing through the macros, power and drop rest on the
macros' typical views and are estimates.
