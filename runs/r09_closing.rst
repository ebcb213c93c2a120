.. ------------------------------------------------------------------
.. r09_closing.rst: closing layout and whole sign-off
.. ------------------------------------------------------------------

=====================================
R09 Closing layout and sign-off
=====================================

Run r09 is the layout that the committed flow gives from a clean build
folder: the RTL of commit c48df64 with the mended clock mux, synthesized
and taken through every stage to GDS with the flow of commit 1a4af88
(``make synth`` and ``make final gds PNR_DIR=build/r09``). The sign-off
command then ran whole on it with ``--record`` (``signoff run
signoff/lre.toml -D layout=build/r09 --record``), in the modes ``full``,
``derated`` and ``shift`` at SS, FF and typical. Run r08 is the same flow
on the RTL of a025db4, built first, on which the four timing-audit groups
were judged for the first time.

Layout
======

The table below gives the flow's own slack on extracted wires at each
stage of r09, in ps.

======================  ==========  =========  ============  =========
Stage                   Setup SS    Hold SS    Setup FF      Hold FF
======================  ==========  =========  ============  =========
clock tree and repair   +8.7        +18.4      +153.5        +7.0
global route            +12.5       +33.8      +159.9        +9.3
detailed route          +26.5       +35.4      +175.4        +12.0
ECO, fill, final        +26.5       +36.0      +175.7        +15.0
======================  ==========  =========  ============  =========

Global routing ended with one track of overflow on one gcell edge,
which detailed routing resolved with no marker. The ECO stage added 910
hold buffers and one slew buffer, gave the ``core_clk_out`` buffer a
clock cell and a new tap, and rerouted 1,820 nets with no marker. Routed utilization is 62.40% on the frozen outline, and the SLVT
share is 7.5%.

Sign-off
========

The verdict was **SIGNOFF PASS**: 28 groups passed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record
wrote its 25 figures to ``runs/signoff.csv``, which is committed with
this record). The run took 2 hours 38 minutes. ``signoff/pending`` is
empty. The last lines of its log:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 9500 s
   PASS  clocks       21 of 21 items passed, 9501 s
   PASS  constrained  26 of 26 items passed, 9501 s
   PASS  sdc          32 of 32 items passed, 9504 s
   N/A   record       25 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table below gives the slack that sign-off read, by mode and corner,
in ps.

==========  ==========  =========
Scene       Setup       Hold
==========  ==========  =========
full SS     +30.8       +35.4
full FF     +177.3      +13.2
full TT     +128.1      +23.2
derated SS  +53.4       +35.4
derated FF  +373.2      +13.2
derated TT  +280.4      +23.2
shift SS    +247.4      +35.4
shift FF    +397.8      +13.2
shift TT    +346.5      +23.2
==========  ==========  =========

Sign-off's other figures: 98,296 placed cells (84,807 synthesized),
power 279.3 mW at the workload (227.6 mW of it the macros' estimate),
static drop 1.02% on ``VDD`` and 0.96% on ``VSS``, port skew 108 ps, DRC
clean on 101 of the die's 504 windows, and 29 of 30 and 20 of 20 mutants
caught. The drop and every figure through the macros are estimates,
since the macros have a typical view only.

The project's own checks on r09 all pass (``make checks`` with
``PNR_DIR=build/r09``). Insertion delay and skew are in the table below,
in ps, from the PLL pin through the mux to every register and macro
clock pin, late arrivals with the constraints' derates on the extracted
clock nets. Full and derated at SS are judged against 380 ps and 60 ps;
shift and FF are given for information.

=======  ======  =========  ========  =====  ==========
Mode     Corner  Insertion  Earliest  Skew   Mux output
=======  ======  =========  ========  =====  ==========
full     SS      356.6      314.4     42.2   101.3
full     FF      229.8      200.2     29.6   59.7
derated  SS      353.2      311.0     42.2   97.9
derated  FF      227.4      197.8     29.6   57.3
shift    SS      311.7      269.5     42.2   56.4
shift    FF      202.2      172.6     29.6   32.1
=======  ======  =========  ========  =====  ==========

The rate switching test passes on r09's routed netlist: the
``rate_switch`` run and four seeds of the clock mux stimulus (300
switches each, 46 to 68 of them reversed within a hand-over) show no
high or low phase under 416.7 ps at the mux outputs or at
``core_clk_out``, and no beat lost or duplicated. The simulator gives the
flops 10 ps from clock to output and every other cell and wire no delay,
so these phases are logical. The static phases from the extracted
clock nets at SS in ``full`` are 422.1 ps high and 406.8 ps low at the
mux output, and 432.3 and 393.7 ps at ``core_clk_out``, with the late
and early derates set against each other. The clock gates need 56.5 ps
at SS, and the macros' views give no pulse width.

The four-state reset check passes on r09's routed netlist at both rates,
the 16 scan chains shift, the SLVT share is 7.5%, every data port runs at
1.000 beats a cycle, and every XOR and XNOR arc is timed at both corners.

A second build of the same commits in ``build/pnr`` gave a netlist and
DEF equal byte for byte to r09's. A build of commit 8a3de87 from a clean
checkout (``make synth final gds``) gave the synthesized netlist, the
routed netlist and the DEF of r09 byte for byte (MD5 ``3080a4fb...`` for
``final.v``, ``14ec5b4d...`` for ``final.def``), and a GDS of the same
size that differs only in the time stamps of its 314 structures. ``make
checks eqcheck-routed`` then passed on that build, as did the layout
check (``make util_routed``).

``make handoff handoff-check PNR_DIR=build/r09`` built every hand-off
view from r09 and read each back: the LEF against the GDS and netlist,
each mode's hand-off SDC in a fresh session with the same constraints
and slack within 1 ps of the committed SDC, and each of the four models
with 16 of 16 port arcs within 5 ps or 3% of the block's timing.

Classes of violation
====================

Each class that failed or went unjudged on the runs before is listed
below with its cause, its fix and the run that shows it gone.

Slew (electrical)
  Three scan enable pins were 0.3206 ns against 0.32 ns at SS on r06.
  ``scan_en`` is held by case analysis in every mode, so the repair after
  global routing did not price its tree. The ECO stage frees it from
  case analysis for its slew and load repair on extracted wires. Gone on
  r07 (``--only electrical``), on r08 and in the whole run of r09.

Clocks, sdc, constrained, exceptions
  Not judged on r05 and r06: the timing audit of ``full`` at SS ran past
  the command's 60-minute time-out. Its log shows where the time goes:
  it traces the paths of each of the 1,348 data ports alone, before and
  after the exceptions, at about 1.3 s a port on an idle machine. No
  exception or case list of the constraints expands to a large set (the
  largest exception covers 222 pins). The configuration sets ``patience
  = 3`` with the measured time beside it. On r08 the four groups passed
  (``--only``, the audits took about two hours beside other runs) and in
  the whole run of r09 they passed too.

Hold
  Hold at FF was +6.0 ps on r06, set by a slice's read index into its
  macro. Flat timing of the chip reads a block's hold 4 to 6 ps worse
  than the block alone, which would have left it at 0 to 2 ps. The ECO
  stage now keeps 12 ps in hand on the extracted wires, and sign-off
  reads +13.2 ps on r09, which leaves the chip 7 to 9 ps.

Forwarded clock
  ``core_clk_out`` arrived 86 ps after the mean of the port registers at
  SS on r07, although the tree was balanced: the port hung on a leaf
  through a weak ``HB1xp67`` cell into its 10 fF load. The ECO stage now
  drives the port with a ``BUFx4f`` cell and taps it from the tree net
  that brings it nearest the mean. On r09 the difference is +8.8 ps at
  SS and +4.4 ps at FF in both functional modes, against the port
  registers' spread of 17.8 ps and 14.1 ps.

Clock mux
  The clock mux stimulus on the routed netlist of r07 stopped the core
  clock in 9 of 16 seeds: after a reversal of ``rate_sel`` an A enable
  of one PLL A cycle fell between two PLL B edges, and each domain then
  waited for the other. The RTL now holds each enable for two cycles and
  ignores a stale copy of the B enable for three cycles after
  ``clk_rst_n`` falls. The clock mux testbench's reversal sweep at
  coincident edges stops the clock on the old mux and passes on the new
  one, 2,000 random seeds pass, and on r09's routed netlist the
  ``rate_switch`` run and four seeds of the mux stimulus pass with no
  phase under 416.7 ps.

Worst paths
===========

The worst setup path of ``full`` at SS runs from the input port
``mem_rsp_valid`` (south edge) to ``u_egress.back_data[241]`` at (77.3,
138.8) um, clocked by ``clk_pll_a`` at both ends, through 11 cells. The
port's input delay is half the core period (417 ps), and the valid bit
enables the registers of the egress read-return stage. Its largest
stages are an ``AO32x1`` of 37.8 ps and two repair buffers of
34.8 and 32.8 ps.

.. code-block:: text

   slack +30.8 ps  clk_pll_a
     from mem_rsp_valid (input port clocked by clk_pll_a)
     to   u_egress.back_data[241]$_DFFE_PP_
     cell stages 11, largest AO32x1_ASAP7_75t_L 37.8 ps at (78.4, 138.5) um

The worst setup path of ``derated`` at SS is the register handshake's
held request: from ``u_regs.access_index[5]`` (``hclk``) at (233.0, 32.7)
um to ``u_regs.ecc_corrected[4]`` (``clk_pll_b``) at (112.7, 33.2) um,
21 cells along the south band, bounded by ``set_max_delay`` at the
full-rate period (833.3 ps), with 53.4 ps to spare. The same path binds
in no other mode: at full rate the media input path above binds first,
and the port paths of ``derated`` have the longer period. This is why
``derated`` reads more slack than ``full`` although its period is 417 ps
longer, and why r04, where this path bound both modes, read the same in
both. The bound is the full-rate period in every mode, tighter than the
derated period needs: the core reads the held data only after its
synchronized request, two core cycles later at either rate. It stays, so
that one constraint serves both rates, and it is not looser than the
requirements allow.

.. code-block:: text

   slack +53.4 ps  path (set_max_delay 833.3 ps, -ignore_clock_latency)
     from u_regs.access_index[5]$_DFFE_PP_ (hclk)
     to   u_regs.ecc_corrected[4]$_DFF_P_ (clk_pll_b)
     cell stages 21, largest AND4x2_ASAP7_75t_SL 73.0 ps at (231.6, 32.9) um

The worst setup path of ``shift`` at SS is the clock mux's own enable
loop in the PLL A domain (``u_clk_mux.enable_a`` to itself, 6 cells,
+247.4 ps), beside the keep-out at (58.8, 45.9) um. Shift paths on
``scan_clk`` have 10 ns and are far from binding.

The worst hold paths at FF are the same in every mode: a slice's
registered write tag into its macro's write data, through the macro's
own hold requirement.

.. code-block:: text

   hold +13.2 ps  clk_pll_a (clk_pll_b, scan_clk alike)
     from g_slice[5].u_slice.write_tag_q[11]$_DFF_P_ at (121.2, 119.1) um
     to   g_slice[5].u_slice.g_way[1].u_table.u_macro/wdata_in[12] at (127.4, 101.5) um
     cell stages 3: SDFHx1 40.1 ps, INVx1 18.2 ps, hold buffer HB1xp67 15.9 ps
   hold +13.7 ps  g_slice[5].u_slice.write_tag_q[15] to the same macro's wdata_in[16]

These hold paths rest on the macro's typical-only view and are
estimates.

Release run
===========

The release run of the sign-off command was made on r09 from a clean
clone of commit 8a3de87 (``signoff run signoff/lre.toml -D
layout=build/r09 --release``). It holds the release bars: nothing may be
open, and every figure must match ``runs/signoff.csv`` within its
tolerance. The verdict was **SIGNOFF PASS**, and all 27 recorded figures
matched. It took 3 hours 9 minutes, 31 minutes more than the record run,
because the clean-checkout build ran beside it. The last lines of its
log:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6836 s
   PASS  exceptions   3 of 3 items passed, 11326 s
   PASS  clocks       21 of 21 items passed, 11329 s
   PASS  constrained  26 of 26 items passed, 11329 s
   PASS  sdc          32 of 32 items passed, 11333 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Clock figures of the sign-off report
====================================

Sign-off's ``report.json`` gives three clock figures that can be taken
for the targets of 60 ps skew and 380 ps insertion. None of them is
measured as those targets are, and the table below says what each
spans, as the clocks check's items and timing data of the release run of
release 1.0.1 give it.

====================  ========  =============================================================
Figure                Value     Span
====================  ========  =============================================================
``clock_skew_ns``     0.305     latest less earliest arrival over all 19,515 sinks of
                                ``clk_pll_a`` in ``full`` at SS, twelve of which are the
                                clock mux's own flops on the PLL A side of the mux, clocked
                                at about 36 ps; the 19,503 sinks behind the mux span 313.6 to
                                341.0 ps
``clock_latency_ns``  0.320     mean arrival of ``clk_pll_a`` at its 4,531 port registers in
                                ``full`` at SS, the reference of the port skew check
``port_skew_ns``      0.108     largest distance of a port register from that mean, taken
                                over every mode and corner; the worst is ``scan_clk`` in
                                ``shift`` at SS, against a bound of 0.5 ns there. In
                                ``full`` and ``derated`` at SS it is 9.2 and 9.1 ps
====================  ========  =============================================================

The targets of the specification are the insertion delay from the PLL
pin through the mux to every register and macro clock pin of the core
tree, and the skew among those pins, in each functional mode. The mux's
own synchronizer flops run on the PLL clocks ahead of the mux and belong
to no core path, so the project's clock-tree check (``make
clock-report``) measures over the core sinks alone, with the late and
early derates of the constraints on the extracted clock nets. It gives
356.6 ps and 42.2 ps in ``full`` and 353.2 ps and 42.2 ps in ``derated``
at SS, and it is the check judged against 380 ps and 60 ps. Neither of
sign-off's figures is a miss: the skew figure spans sinks that the
target leaves out, and the latency figure is a mean.

Release 1.0.1
=============

For release 1.0.1 the layout r09 was built again from a clean checkout
(``make synth final gds`` in ``build/r09``), and its routed netlist and
DEF equal r09's byte for byte (MD5 ``3080a4fb...`` and
``14ec5b4d...``). The release run of commit 54cdd7d judged it
(``signoff run signoff/lre.toml -D layout=build/r09 --release``) and
ended in **SIGNOFF PASS**, with 29 groups passed and all 27 recorded
figures matched, in 2 hours 52 minutes. ``signoff/pending`` held the
row ``walker_superseding_age`` of the project's own, which sign-off does
not judge. The last lines of its log:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 6417 s
   PASS  exceptions   3 of 3 items passed, 10336 s
   PASS  clocks       21 of 21 items passed, 10339 s
   PASS  constrained  26 of 26 items passed, 10341 s
   PASS  sdc          32 of 32 items passed, 10346 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS lre: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks eqcheck-routed`` at commit 54cdd7d passed on the same
files: clock tree (356.6 and 353.2 ps, 42.2 ps), SLVT 7.5%, the 16 scan
chains traced and shifted, the four-state reset at both rates, the port
rates, rate switching on the routed netlist, 37,624 XOR and XNOR arcs
timed with no miss, and the routed netlist EQUIVALENT to the
synthesized one. ``.ci/run`` on a clean checkout of the same commit gave
the same routed netlist and DEF. The ``wrap`` run is not counted by a
release run (``wrap_verification.rst``).

Not run or not judged
=====================

DRC ran on the 101 windows that sign-off draws, not the whole die. The
kit has no antenna rules, so the antenna group had nothing to judge.
Equivalence rests on random cycles for 321 of 63,043 compare points.
The walker property was first evaluated with a record and the tail on
opposite sides of the 32-bit wrap in the ``wrap`` run of release 1.0.1,
which is recorded in ``wrap_verification.rst``. ``make signoff`` was not run as one
command from the clean checkout: its build and its own checks were, and
the sign-off command ran on r09's files, which that build matched.
