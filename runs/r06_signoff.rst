.. ------------------------------------------------------------------
.. r06_signoff.rst: whole sign-off of the routed eight-slice layout
.. ------------------------------------------------------------------

=====================================
R06 Whole sign-off of the layout
=====================================

Run r06 took the netlist of r02 (RTL a025db4) through the committed
flow with the fixes from the sign-off run of r05: a buffer at each of
``clk_pll_a``, ``clk_pll_b`` and ``scan_clk``, and repair of the
``scan_en`` tree after global routing. The sign-off command then ran
whole on its final DEF and GDS (``signoff run signoff/lre.toml -D
layout=build/r06``), in the modes ``full``, ``derated`` and ``shift``
at SS, FF and typical.

Layout
======

Detailed routing ended with no marker, the ECO stage found hold 8.2 ps
clear and changed nothing, and routed utilization is 62.28% with 96,439
cells (8.5% SLVT) on the core of 269.568 by 168.48 um. The routed
netlist is proven equal to the synthesized one. The clock port buffers
added about 27 ps of insertion against r05.

The table below gives the slack that sign-off read, by mode and corner.

==========  ==========  =========
Scene       Setup (ps)  Hold (ps)
==========  ==========  =========
full SS     +35.4       +24.1
full FF     +175.0      +6.0
derated SS  +47.0       +23.8
derated FF  +370.1      +6.0
shift SS    +216.5      +30.8
shift FF    +381.7      +6.0
==========  ==========  =========

Sign-off
========

The run took about two and a half hours and up to 20 GB. The groups
below passed: lock, size, design, structure (with the lockup latches
and the unread AHB inputs listed), placement, grid, equiv, crossings,
lvs, coverage, bench, macros, rtl, parasitics, slack, corners, power,
ir, routing, gatesim (every run on the synthesized and the final
netlist, from three random starts and from all ones), drc (101 of 504
windows) and mutants (29 of 30, 20 of 20). The static drop read 1.02%
on VDD and 0.96% on VSS, fed over the 25 M9 pin straps of each rail,
with the macro powers of the specification (an estimate, since the
macros have a typical view only).

Electrical failed on three scan enable pins in every mode at SS:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
     fail slew/full/SS: 3 pins over; worst
       u_intake.slot_data_q[1564]$_DFFE_PP_/SE 0.3206 ns (at most 0.32)

The groups clocks, sdc, constrained and exceptions ended in an error:
the timing audit of ``full`` at SS had not finished after the
command's 60-minute time-out, so none of them was judged. In r05 the
same audit took about 60 minutes. The configuration now sets
``patience = 6``. The group record failed because ``runs/signoff.csv``
has no row, which a run with ``--record`` writes. The verdict was
SIGNOFF FAIL, and every miss stands in ``signoff/pending``.

The project's own checks on r06: insertion 360.5 ps and skew 32.1 ps in
``full``, 359.5 ps and 32.1 ps in ``derated`` (extracted, with derates),
16 chains shifted, no unknown control output after any reset at either
rate, every data port at 1.000 beats a cycle, SLVT 8.5%. The hand-off
views were all built from r06.

Slew repair on the routed database
==================================

The three scan enable pins over their limit hang on one branch of the
``scan_en`` tree. The repair after global routing passed them, and the
timer does not price a net that case analysis holds, so the ECO stage
could not see them either. The ECO stage now frees ``scan_en`` from case
analysis for its electrical repair. On r06's routed database (run r07)
it found five slew misses, added four buffers and resized one cell, and
rerouted eight nets with no marker. Sign-off's electrical and slack
groups on r07 read the worst slew as 0.2854 ns, and setup and hold as
in r06. No whole run was made on r07.
