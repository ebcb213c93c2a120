.. ------------------------------------------------------------------
.. r05_first_signoff.rst: denser grid and the first whole sign-off
.. ------------------------------------------------------------------

=====================================
R05 Denser grid, first whole sign-off
=====================================

Run r05 took the netlist synthesized from the RTL of commit a025db4
(unchanged since) through the flow with three changes against r04. The
grid above M4 has half the strap pitch, global routing repairs hold to a
15 ps margin, and an ECO stage after detailed routing can repair hold on
extracted wires.

Grid
====

The flow's static analysis of the r04 layout peaked at 3.6% of 0.63 V,
in the cells beside the register file rows, while the mean drop was
under 0.5%. The peak lay where the M5 straps end at the macro halos and
one strap pair serves a channel between two register files. The same
placement was analysed with other grids before any layout was made.

=====================================================  ==========  ==========
Grid above M4                                          VDD         VSS
=====================================================  ==========  ==========
r04: M5, M6 at 5.4 um, M7 at 10.8 um, M8, M9 at 21.6  3.60%       3.39%
M7 at 5.4, M8 and M9 at 10.8 um                        2.46%       2.23%
M5 and M6 at 2.7 um                                    1.83%       1.91%
both, M6 straps 0.288 um wide                          1.16%       1.30%
both, M6 straps 0.16 um wide (the committed grid)      1.34%       1.46%
=====================================================  ==========  ==========

On the routed r05 layout the flow read 1.09% on both rails, of 0.7 V.

Timing and layout
=================

The slack at each stage is given below, at SS for setup and at FF for
hold, in the ``full`` mode.

========================  ==========  =========
Stage                     Setup (ps)  Hold (ps)
========================  ==========  =========
clock tree and repair     +3.2        +6.5
global route              +9.6        +6.3
routed, extracted         +13.2       +12.2
========================  ==========  =========

The ECO stage found hold 12.2 ps clear and changed nothing. Detailed
routing ended with no marker. Routed utilization is 62.45% with 96,910
cells (9.6% SLVT). The routed netlist is proven equal to the synthesized
one. On the r04 database the ECO stage took hold from -4.1 ps to
+8.6 ps with 101 buffers and no marker, and setup stayed at +31.0 ps.

The project's own checks passed on r05: insertion 333.8 ps and skew
31.8 ps in ``full``, 332.3 ps and 31.8 ps in ``derated`` (extracted,
with derates), 16 chains shifted, no unknown control output after
reset at either rate, and every data port at 1.000 beats a cycle.

Sign-off
========

The whole run took about two hours. It passed lock, size, placement,
design, grid, crossings, lvs, equiv, parasitics, corners, coverage,
bench, rtl, macros and mutants. Routing and drc passed on the layout
and failed only on their rows in ``signoff/pending``, which no longer
applied. The faults found were these:

- structure: three scan lockup latches and eleven unread AHB input bits
  were not listed under ``[[allow]]``;
- electrical: three scan enable pins at 0.3233 ns against 0.32 ns at
  SS, and no buffer between ``clk_pll_a``, ``clk_pll_b``, ``scan_clk``
  and the mux cells;
- gatesim and power: every gate-level run on the final netlist stopped
  at the bench's check that ``scan_out`` is 0, which holds only for the
  RTL, so the workload power and the static drop were not judged;
- slack: hold had closed, and the pending row was stale.

The fixes went into the next run: the ``[[allow]]`` entries, a buffer at
each of the three clock ports, repair of the ``scan_en`` tree after
global routing with 10% margins, and the bench without the ``scan_out``
check. The timing groups clocks, sdc, constrained and exceptions were
still running when the next layout was ready, and their results are
taken from the next run.
