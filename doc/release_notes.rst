.. ------------------------------------------------------------------
.. release_notes.rst: releases of the log replay engine
.. ------------------------------------------------------------------

=====================================
curlew-lre release notes
=====================================

1 The block
===========

The log replay engine, ``lre_top``, is one flat hard block that sits
between the host path of a CXL persistent-memory controller and one
media channel. Host writes are appended to a circular log on the media.
The engine walks the log in the background and writes each record to
its home line, skips records that a newer record for the same line
supersedes, and keeps one 32-byte beat a cycle on its foreground and
media ports meanwhile. A chip holds two copies, one for each channel.

The block runs at 1.2 GHz from PLL A or at 800 MHz from PLL B through a
glitch-free mux, or from the scan clock, and its register port runs on
a 400 MHz AHB-Lite clock. It is built in the ASAP7 kit with 22 SRAM
macros and is judged at SS (0.63 V, 100 C) with 5% OCV, with hold also
at FF. The outline was frozen with run r09 and is the same in every
release. The configurations of releases 1.1 and 1.2 hold their layouts
to r09's outline, ports, pins and pin order by sign-off's frozen check.
The outline is given below.

==============  ============
Outline         Value
==============  ============
width           273.888 um
height          172.800 um
die_area_um2    47,327.8
core            269.568 x 168.480 um
==============  ============

The table below lists the releases, newest first, with the RTL, the
layout run and the sign-off configuration of each.

=======  ==============================  ====================================  ===========================
Release  RTL                             Layout                                Configuration
=======  ==============================  ====================================  ===========================
1.4      ``rtl/`` with the walker patch  r14, the whole flow on r09's          ``signoff/lre_respin.toml``
         and both patches of the AHB     floorplan and signal pins
         slave
1.3      ``rtl/`` with the walker patch  r12, the whole flow on r09's          ``signoff/lre_respin.toml``
         and the AHB slave's repair      floorplan and signal pins
1.2      ``rtl/`` with the walker patch  r11, the whole flow on r09's          ``signoff/lre_respin.toml``
                                         floorplan and signal pins
1.1      ``rtl/`` with the walker patch  r10, an ECO on r09's routed database  ``signoff/lre_eco1.toml``
1.0.1    ``rtl/`` (commit c48df64)       r09                                   ``signoff/lre.toml``
1.0      ``rtl/`` (commit c48df64)       r09                                   ``signoff/lre.toml``
=======  ==============================  ====================================  ===========================

The three configurations read the modes, ports, macros, inserted scan,
allowances and crossings from ``signoff/lre_setup.toml``, so that they
stay equal, and each has the same limits.

2 Modes and corners
===================

The table below gives the modes of sign-off. Each mode is timed for
setup and hold at SS, FF and the typical corner, and power is taken at
the typical corner in ``full``.

=========  ===============================  ======================================
Mode       Core clock                       Case analysis
=========  ===============================  ======================================
full       PLL A at 1.2 GHz                 ``test_mode`` and ``scan_en`` low
derated    PLL B at 800 MHz                 ``test_mode`` and ``scan_en`` low
shift      ``scan_clk`` at 100 MHz          ``test_mode`` and ``scan_en`` high
=========  ===============================  ======================================

``hclk`` runs at 400 MHz in every mode. The setup figures of the
results tables below are the SS ones, the hold figures the worst of each
corner.

3 Rebuilding
============

From a clean checkout with the tools of ``tools/README.rst`` installed,
``make signoff`` applies the three patches of ``eco/`` to a copy of the RTL,
then builds two layouts side by side: r09, whose routed DEF is the start
of the frozen check and the source of the respin's pin list, and the
respin of the current release (r14) to GDS. It then runs the whole
sign-off command on ``lre_respin`` beside the respin's own checks and
proofs (``make respin-checks respin-eqcheck-routed eco-eqcheck``). Both
run whatever the verdict of the other, and the target fails at its end
when one of them failed. With ``RELEASE=1`` the command applies the
release bars, and with ``RECORD=1`` it writes its figures to
``runs/signoff.csv``.

The testbench now holds the AHB slave to the reset rule of release 1.3,
which the RTL of the earlier releases fails. Their layouts, sign-off
targets and checks (``make signoff-lre``, ``make signoff-eco1``, the
walker ECO's chain and the respin r11 with the walker patch alone) stay
in the tree and are run at commit c64cd3f, the release commit of 1.2.
The testbench also holds the slave to the release window of release
1.4, which release 1.3's RTL fails, so the respin of release 1.3 (r12)
and its sign-off are run at commit 383f78a, its release commit.
``build`` may be a link to a scratch folder. ``make ci`` is the test
command of a landing. The flow runs at fixed thread counts, and builds
from clean checkouts have given the routed netlists and DEFs of r09,
r10 and r11 again byte for byte (sections 7.9 and 8.1, and section 8 of
the record of run r11).

4 Release 1.4
=============

4.1 Contents
------------

Release 1.4 is run r14, a respin like releases 1.2 and 1.3. Its RTL is
the RTL of release 1.0.1 in ``rtl/`` with the three patches of
``eco/``, which ``make eco-rtl`` applies in order to a copy in
``build/eco1/rtl``: the walker patch of release 1.1,
``eco/lre_regs_fabric_release.patch`` of release 1.3 and
``eco/lre_regs_release_window.patch``. The patched RTL is synthesized
(``make eco-synth``, 83,405 cells without the macros) and taken through
every stage of the flow into ``build/respin`` (``make respin-layout``)
on r09's floorplan and signal pins, so the block keeps the abstract of
release 1.0.1.

In release 1.3 a transfer taken before the fabric reset synchronizer
released held the slave out of reset for two ``hclk`` edges, even when
``hresetn`` was asserted again inside them. A write whose address phase
came at the second edge after ``hresetn`` rose, cut by a new ``hresetn``
before the third, was then passed to the core with the ``ahb_hwdata``
that the reset master drove, so ``PACE`` or ``IRQ_ENABLE`` took a value
that no master wrote. In release 1.4 an access reaches the core, and
takes ``ahb_hwdata``, only once the synchronizer output has risen, so
such an access is abandoned, and a transfer taken before the release is
still served (section 8.4 of the specification). ``ahb_hreadyout`` is
low, or ``ahb_hresp`` high, for at most two ``hclk`` cycles of such a
reset, as in release 1.3. The run ``fabric_reassert`` of the top-level
testbench fails on release 1.3's RTL and routed netlist and passes on
release 1.4's (section 3.3 of the testbench notes).

The flow's ECO stage on the routed database now gives a buffer back to
a signal port that setup repair in placement joined straight to logic.
In r14 it buffered twelve ``fg_req_*`` inputs, which sign-off's
electrical check failed in the first run on r14. On r09 it finds no
such port, and r09's layout is the same byte for byte.

Release 1.4 changes no port, pin or register, and its abstract equals
r09's. The interface specification's section 1.6 now refers to section
8.4 of the specification for the slave's behaviour in and after
``hresetn``. Its hand-off views are built from r14's database by ``make
respin-checks`` into ``build/respin/handoff`` and read back there. The
record of the run is ``runs/r14_release_window.rst``.

4.2 Sign-off and results
------------------------

Sign-off is the installed ``signoff`` command with the configuration
``signoff/lre_respin.toml``, in the modes ``full``, ``derated`` and
``shift``, each at SS, FF and typical, at the limits of release 1.0.1,
with the design description and the synthesis of the patched RTL. Its
frozen check holds ports, pins, pin order and outline to r09's routed
DEF. Besides the bench of the design description it runs ``wrap``, the
walker-age probe with ``+limit_candidate`` and the three runs of the
AHB slave.

The whole sign-off run with ``--record`` on r14 ended in **SIGNOFF
PASS** with 29 groups passed, in 43 minutes at ``-j 12``, and the
respin's own checks and both proofs passed beside it. The equivalence
check decided all 19,613 registers of the routed netlist against the
patched RTL's synthesis, and the frozen check found no change of ports,
pins, pin order or outline. No row of ``signoff/pending`` names
``lre_respin``. The table below gives the main results, and section 4
of the record of run r14 gives every mode and corner.

===============================  ==================  ====================================
Target                           Limit               Result on r14
===============================  ==================  ====================================
Setup slack, full rate at SS     0                   +34.1 ps
Setup slack, derated at SS       0                   +34.2 ps
Setup slack, shift at SS         0                   +226.7 ps
Hold slack at FF, every mode     0                   +13.6 ps
Hold slack at SS, every mode     0                   +34.7 ps
Insertion delay, full, derated   380 ps              356.3 ps, 352.1 ps (own check)
Skew, both modes                 60 ps               39.6 ps (own check)
SLVT share of cells              25%                 11.1% (own check)
Routed utilization               62%                 62.29% (layout check)
Placed cells                     about 85,000        96,447 (83,405 synthesized)
Static IR drop per rail          2%                  1.02% VDD, 0.96% VSS (estimate)
Mutants caught                   26 of 30, 14 of 20  29 of 30, 20 of 20
Line and branch coverage         90%                 99.56%, 99.09%
===============================  ==================  ====================================

The release run of release 1.4, ``make signoff RELEASE=1`` from a clean
checkout of commit 604c663 as one command, rebuilt r09 and r14 byte for
byte (MD5 ``3080a4fb...`` and ``14ec5b4d...``, ``e31ea254...`` and
``5cf1cbc7...``), and the sign-off command ended in **SIGNOFF PASS**
with 30 groups passed and all 27 recorded figures matched. The respin's
own checks and both proofs passed beside it, so the target ended in
``make signoff: PASS`` after 1 hour. Release 1.4 is signed off.

5 Release 1.3
=============

5.1 Contents
------------

Release 1.3 is run r12, a respin like release 1.2. Its RTL is the RTL of
release 1.0.1 in ``rtl/`` with the two patches of ``eco/``, which ``make
eco-rtl`` applies in order to a copy in ``build/eco1/rtl``: the walker
patch of release 1.1 and ``eco/lre_regs_fabric_release.patch``, the
repair of the AHB slave at ``hresetn``. The patched RTL is synthesized
(``make eco-synth``, 83,880 cells without the macros) and taken through
every stage of the frozen flow into ``build/respin`` (``make
respin-layout``) on r09's floorplan and signal pins, as release 1.2 was,
so the block keeps the abstract of release 1.0.1.

The AHB slave of releases 1.0 to 1.2 dropped a transfer whose address
phase came in the first ``hclk`` cycles after ``hresetn``, while the
fabric reset synchronizer still held its state machine in reset, and
ended the data phase OKAY with no effect. It also held
``ahb_hreadyout`` low in reset, against AMBA 3 AHB-Lite Protocol
Specification, section 7.1.2. In release 1.3 a transfer taken before
the synchronizer releases holds the slave out of reset for two ``hclk``
edges and is served or answered with ERROR, and ``ahb_hreadyout`` is
high and ``ahb_hresp`` low while the slave is held in reset (section 8.4
of the specification, with the repair's two limits). Two runs of the
top-level testbench, ``fabric_release`` and ``fabric_reset``, fail on
release 1.2's RTL and pass on release 1.3's RTL and routed netlist, and
the port check of every run now requires ``ahb_hreadyout`` high in
reset (section 3.3 of the testbench notes).

Release 1.3 changes no port, pin or register, and its abstract equals
r09's. The documents state the slave's reset behaviour, and thirteen
points that a reader of the interface could not settle: the reset value
of ``STATUS`` (0x4), the counts and interrupt bits of a record whose
check fails, the state of the engine during the recovery walk, the
walker's read tags, host lines outside the log, the log below 2^34, the
neighbours' reset with the core, bounds on the rate-switch time, the
ERROR of an unsupported size with no effect, ``ahb_irq`` in fabric
reset, when the counters move, the neighbours' valid signals and unique
host read tags. Its hand-off views are built from r12's database by
``make respin-checks`` into ``build/respin/handoff`` and read back
there. The record of the run is the record of run r12. Release 1.3
keeps the fault of the release window that release 1.4 mends (section
4.1).

5.2 Sign-off and results
------------------------

Sign-off is the installed ``signoff`` command with the configuration
``signoff/lre_respin.toml``, in the modes ``full``, ``derated`` and
``shift``, each at SS, FF and typical, at the limits of release 1.0.1,
with the design description and the synthesis of the patched RTL. Its
frozen check holds ports, pins, pin order and outline to r09's routed
DEF. Besides the bench of the design description it runs ``wrap``, the
walker-age probe with ``+limit_candidate`` and the two runs of the AHB
slave.

The whole sign-off run with ``--record`` on r12 (the layout that
``.ci/run`` on a clean checkout of commit ce73c12 gives byte for byte)
ended in **SIGNOFF PASS** with 29 groups passed, in 1 hour 6 minutes at
``-j 12``. The equivalence check decided all 19,613 registers of the
routed netlist against the patched RTL's synthesis, and the frozen check
found no change of ports, pins, pin order or outline. No row of
``signoff/pending`` names ``lre_respin``. The table below gives the main
results, and section 4 of the record of run r12 gives every mode and
corner.

===============================  ==================  ====================================
Target                           Limit               Result on r12
===============================  ==================  ====================================
Setup slack, full rate at SS     0                   +11.5 ps
Setup slack, derated at SS       0                   +37.0 ps
Setup slack, shift at SS         0                   +224.7 ps
Hold slack at FF, every mode     0                   +12.9 ps
Hold slack at SS, every mode     0                   +35.2 ps
Insertion delay, full, derated   380 ps              352.2 ps, 350.8 ps (own check)
Skew, both modes                 60 ps               32.0 ps (own check)
SLVT share of cells              25%                 8.3% (own check)
Routed utilization               62%                 62.50% (layout check)
Placed cells                     about 85,000        97,789 (83,880 synthesized)
Static IR drop per rail          2%                  1.02% VDD, 0.96% VSS (estimate)
Mutants caught                   26 of 30, 14 of 20  29 of 30, 20 of 20
Line and branch coverage         90%                 99.56%, 99.09%
===============================  ==================  ====================================

The release run of release 1.3, ``make signoff RELEASE=1`` from a clean
checkout of commit 383f78a as one command, rebuilt r09 and r12 byte for
byte (MD5 ``3080a4fb...`` and ``14ec5b4d...``, ``7edf3f3f...`` and
``904742c0...``), and the sign-off command ended in **SIGNOFF PASS**
with 30 groups passed and all 27 recorded figures matched. The respin's
own checks and both proofs passed beside it, so the target ended in
``make signoff: PASS`` after 1 hour 13 minutes. Release 1.3 is signed
off. A first start from commit 731777b stopped after 20 seconds, before
any layout, because the parallel build of r09 hashed its netlist before
synthesis had written it. Commit 383f78a orders the two and changes
nothing else that the build reads.

6 Release 1.2
=============

6.1 Contents
------------

Release 1.2 is run r11, the respin. Its RTL is that of release 1.1: the
RTL of release 1.0.1 in ``rtl/`` with the walker patch
``eco/lre_walker_superseding.patch``, which ``make eco-rtl`` applies to a
copy in ``build/eco1/rtl``. The patched RTL is synthesized (``make
eco-synth``, 85,329 cells) and taken through every stage of the frozen
flow into ``build/respin`` (``make respin-layout``). Where
release 1.1 added 205 cells to r09's routed database, release 1.2 places,
builds its clock tree and routes afresh, so its routed netlist derives
from the synthesis against which sign-off's equivalence check compares
it.

The floorplan is r09's. Outline, keep-out, rows, macro sites and
orientations, the clock mux region, the power grid and the clock root
follow from the frozen geometry and from the instance names, which
synthesis of the patched RTL keeps. The pin placement of the flow chose
other places for 1,367 of the 1,402 signal pins on the new netlist, so
the respin sets one variable of its own (``FLOORPLAN_PINS`` in
``flow/respin.mk``): after the floorplan stage every signal pin takes
the layer and rectangle of r09's final DEF, from the list
``flow/r09_pins.tcl`` that ``flow/keep_pins.py`` writes.
``make respin-pins-check`` writes the list again from r09's DEF and
compares it. The block therefore keeps the abstract of release 1.0.1,
and its integration at the chip does not change. r09's stage inputs and
command lines are unchanged.

The table below sets release 1.2 against the two releases before it.

=============================  ======================  ======================  ======================
Item                           1.0.1                   1.1                     1.2
=============================  ======================  ======================  ======================
RTL                            ``rtl/``                ``rtl/`` and the        as 1.1
                                                       walker patch
Layout run                     r09                     r10                     r11
Netlist of the layout          synthesis of ``rtl/``   r09's routed netlist    synthesis of the
                                                       and 205 ECO cells       patched RTL
Placement and clock tree       r09's                   r09's                   new
Ports, pins, outline           r09's                   r09's (frozen check)    r09's (frozen check)
Sign-off configuration         ``lre``                 ``lre_eco1``            ``lre_respin``
Walker fault                   open                    closed                  closed
Limit-candidate case on a      not in the release      seed 3 of               met by construction
netlist                                                ``conflicts``, added    on every netlist
                                                       after the release
=============================  ======================  ======================  ======================

The walker-age probe's ``+limit_candidate`` case now makes its case
itself. At the first checkpoint limit with three headers accepted past
its head and no candidate in flight, it sets the kept number back behind
the head and places the last accepted header as a candidate, for one
clock. It fires at 1252.9 ns on the RTL and on every netlist (r09, r10,
the patched synthesis and r11), so ``make netlist-limit-candidate`` runs
the probe's own run (seed 4 of ``conflicts``) in place of seed 3
(section 2.6 of the testbench notes).

Release 1.2 adds to release 1.1 the respin's settings
(``flow/respin.mk``), r09's pin list with its writer and check, the
sign-off configuration ``signoff/lre_respin.toml`` and the own checks of
the respin's layout. Its hand-off views are built from r11's database
by ``make respin-checks`` into ``build/respin/handoff`` and read back
there. The record of the run is the record of run r11.

6.2 Sign-off and results
------------------------

Sign-off is the installed ``signoff`` command with the configuration
``signoff/lre_respin.toml``, in the modes ``full``, ``derated`` and
``shift``, each at SS, FF and typical, at the limits of release 1.0.1,
with the design description and the synthesis of the patched RTL. Its
frozen check holds ports, pins, pin order and outline to r09's routed
DEF, while placement and the clock tree are new. Besides the bench of
the design description it runs ``wrap`` and the walker-age probe with
``+limit_candidate``.

The whole sign-off run with ``--record`` on r11 (commit bc2eb05's
layout, which ``.ci/run`` on a clean checkout gives byte for byte) ended
in **SIGNOFF PASS** with 29 groups passed, in 1 hour 55 minutes at
``-j 8``. The equivalence check decided all 19,611 registers of the
routed netlist against the patched RTL's synthesis, and the frozen
check found no change of ports, pins, pin order or outline. No row of
``signoff/pending`` names ``lre_respin``. The table below gives the
main results, and section 4 of the record of run r11 gives every mode
and corner.

===============================  ==================  ====================================
Target                           Limit               Result on r11
===============================  ==================  ====================================
Setup slack, full rate at SS     0                   +25.7 ps
Setup slack, derated at SS       0                   +37.5 ps
Setup slack, shift at SS         0                   +200.4 ps
Hold slack at FF, every mode     0                   +14.5 ps
Hold slack at SS, every mode     0                   +34.9 ps
Insertion delay, full, derated   380 ps              358.2 ps, 356.4 ps (own check)
Skew, both modes                 60 ps               32.9 ps (own check)
SLVT share of cells              25%                 9.8% (own check)
Routed utilization               62%                 62.84% (layout check)
Placed cells                     about 85,000        99,013 (85,329 synthesized)
Static IR drop per rail          2%                  1.02% VDD, 0.97% VSS (estimate)
Mutants caught                   26 of 30, 14 of 20  29 of 30, 20 of 20
Line and branch coverage         90%                 99.56%, 99.09%
===============================  ==================  ====================================

The sign-off command alone with ``--release`` on the same build ended
in **SIGNOFF PASS** too, with 30 groups passed and all 27 recorded
figures matched. The release run of release 1.2, ``make signoff
RELEASE=1`` from a clean checkout of the release commit as one command,
was never made: the fault of the AHB slave at ``hresetn`` was found
first, and release 1.3 takes its place. Release 1.2 is not signed off.

7 Release 1.1
=============

7.1 Contents
------------

Release 1.1 is commit 42fbb18, on run r10. It is release 1.0.1 with one
functional ECO of the log walker, made on the routed database of
release 1.0.1 (run r09), and it closes the walker fault that release
1.0.1 still has (section 7.4). Its layout has 98,501 placed cells.

It adds to release 1.0.1 (commit 54cdd7d) the patch of the walker, the
ECO stage on r09's routed database, the sign-off configuration of the
ECO and the checks of the ECO's layout. The RTL, the constraints and the
layout scripts of release 1.0.1 are unchanged in the repository, and
``make`` still builds r09 byte for byte (routed netlist MD5
``3080a4fb...``, DEF ``14ec5b4d...``), so that release 1.0.1 can be
rebuilt and its configuration ``signoff/lre.toml`` still judges it. The
last commit that changes a file that the build reads is 790c4b0, and
the commits from there to 42fbb18 change documents alone. The commits
after 42fbb18 up to c60d494 add the release notes, the release run to
the run records, the release statement of the README, a note on the
ECO's hand-off views in the integration notes, and two checks to ``make
eco-checks``: the frozen flow's layout check on the ECO's DEF (section
7.2) and the gate-level limit-candidate run (section 7.8). None of them
changes a file that the build or sign-off reads.

The table below lists what the release holds and where it is kept.

===========================  ================================================
Part                         Place
===========================  ================================================
RTL of release 1.0.1         ``rtl/``
walker patch and ECO logic   ``eco/``
testbenches                  ``tb/``, notes in ``doc/testbench.rst``
reference and Murphi models  ``model/``, notes in ``doc/models.rst``
constraints of the modes     ``constraints/``
synthesis and layout         ``flow/``, ``tools/``
ECO stage                    ``flow/eco_walker.py``, ``flow/eco_walker.tcl``
own checks                   ``scripts/``
sign-off configurations      ``signoff/lre_eco1.toml`` (release 1.1),
                             ``signoff/lre.toml`` (release 1.0.1), both
                             reading ``signoff/lre_setup.toml``
specification                ``doc/specification.rst``,
                             ``doc/interface.rst``
integration notes            ``doc/integration.rst``
design review                ``doc/design_review.rst``
run table and records        ``runs/``
===========================  ================================================

The hand-off views of release 1.1 (GDS, LEF abstract, netlists, SPEF,
SDC per mode and Liberty per functional mode and corner) are built from
the ECO's database by ``make eco-checks`` into ``build/eco1/handoff``
and read back there. The LEF abstract equals release 1.0.1's byte for
byte. The Liberty arcs moved by 13.7 ps at most (2.2%, ``fg_rsp_valid``
in the SS models), because the ECO logic loads the core reset
synchroniser's flop, and the FF models by 6.2 ps at most. The minimum
periods of the SS models grew by 11.1 ps, since the worst internal path
now ends at ``highest_superseding[31]``. Section 6 of the integration
notes lists the views with the margins that each model holds.

7.2 Sign-off
------------

Sign-off is the installed ``signoff`` command with the configuration
``signoff/lre_eco1.toml``. It judged run r10 in the modes ``full``,
``derated`` and ``shift``, each at SS, FF and typical, on one routed
database, at the limits of release 1.0.1's configuration, with the
design description of the patched RTL, the patched RTL's synthesis as
``files.synth``, and the frozen check against r09's routed DEF. The
table below gives the verdicts of the runs on r10.

==============================================  ========================================
Run                                             Verdict
==============================================  ========================================
``--record``, figures to ``runs/``              SIGNOFF FAIL, 28 groups passed. Equiv
                                                left 32 registers undecided, and their
                                                row was written after the run had read
                                                the pending list.
``--only equiv``, the row listed                SIGNOFF PARTIAL, equiv OPEN, the same
                                                32 registers
``--release``, commit 42fbb18                   SIGNOFF FAIL, 29 groups passed and 27
(release 1.1)                                   of 27 recorded figures matched. Equiv
                                                left the same 32 registers undecided,
                                                an open item, which a release does
                                                not allow.
``--release`` again, on a rebuild from a        SIGNOFF FAIL, the same 29 groups
clean checkout of commit 3ac0171                passed, 27 figures matched, the same
                                                32 registers undecided
``--only equiv`` with signoff 1.6d, on r10      SIGNOFF PARTIAL, equiv OPEN, 19,579
rebuilt at commit c64cd3f, byte for byte        registers proved and the same 32
                                                undecided, in 231 s
==============================================  ========================================

The release run of release 1.1 (``signoff run signoff/lre_eco1.toml
--release -j 4``) was made at the start of a session on commit 42fbb18,
on the build of r09 and r10 described in section 7.9, and took 2 hours
43 minutes. It holds every bar of a release: nothing that sign-off
judges may be open, and every figure must match the one recorded in
``runs/signoff.csv``. It passed 29 groups, among them lock, frozen,
goals, slack in every mode at SS, FF and typical, bench, gate
simulation, coverage, mutants, rtl, drc, lvs and record (27 of 27
figures matched), and failed one item:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2844 s
           error registers: 32 of 19611 registers' next states are undecided:
           u_intake.s2_crc_record[0], u_intake.s2_crc_record[10], ... and 27 more
           [open: tool: the equivalence check leaves the next state of 32 registers ...]
   SIGNOFF FAIL lre_eco1 (not signed off): 29 passed; failed: equiv; not applicable:
   antenna, rebuilt, levels, faults

The failed item is the one row ``lre_eco1:equiv:registers`` of
``signoff/pending``, a row of the sign-off command (section 7.8). Its
figure is 32 of 19,611 registers undecided, all of them the intake's
CRC record, which the ECO does not touch. Sign-off lists it as open,
and a release run allows nothing open, so the verdict is SIGNOFF FAIL
and **release 1.1 is not signed off**. eqcheck's two proofs and
sign-off's ``rtl`` check stand in for the item (section 7.8). Every
other check of the configuration passed at the limits of release 1.0.1.
Antenna, rebuilt, levels and faults had nothing to judge, because the
kit has no antenna rules, there is no rebuilt view and no listed fault,
and the block has no hardened macro.

The project's own checks passed on the ECO's layout (``make eco-checks``
from a clean checkout, 47 minutes): clock tree insertion and skew, the
forwarded clock, rate switching on the routed netlist, four-state reset
at both rates, scan shift through all 16 chains, the SLVT share, the
port rates, the XOR and XNOR arcs, the gate-level ``wrap`` run and
walker-age probe, and the hand-off views with their read-back. The
frozen flow's layout check (outline, keep-out, utilization, pin edges,
scan order) was added to ``make eco-checks`` after the release commit,
with a case that moves a cell into the keep-out and must be reported
(``make eco-layout-check eco-layout-check-case``), and ``make
eco-checks`` with it passed again on r10 at commit 89842e5. eqcheck
proves the ECO's routed netlist equal to the patched RTL's synthesis,
and that equal to the patched RTL.

7.3 Results against the targets
-------------------------------

The table below gives every target of the specification against the
result of run r10. Timing is on extracted wires with the derates of
the constraints, from the ``--record`` run unless an own check is named.
That run judged the ECO layout that a clean checkout of commit 790c4b0
gives again byte for byte. It passed 28 groups and failed the
equivalence check's registers, which it left undecided at 32 bits of
the intake's CRC record. Their row ``lre_eco1:equiv:registers`` was
written after the run had read the pending list, so its verdict is
SIGNOFF FAIL.

===============================  ======================  ======================================
Target                           Limit                   Result
===============================  ======================  ======================================
Setup slack, ``full`` at SS      0 (25 ps uncertainty)   +22.8 ps
Setup slack, ``derated`` at SS   0 (38 ps uncertainty)   +52.8 ps
Setup slack, ``shift`` at SS     0 (300 ps uncertainty)  +247.4 ps
Hold slack at SS, every mode     0 (8 ps uncertainty)    +35.4 ps
Hold slack at FF, every mode     0 (8 ps uncertainty)    +13.2 ps
Port budgets, every port         40%, 50%, 55%           met in ``full`` and ``derated``
Insertion delay, ``full``        380 ps                  356.6 ps (own check)
Insertion delay, ``derated``     380 ps                  353.2 ps (own check)
Skew, both functional modes      60 ps                   42.2 ps (own check)
Intake to media command          7 cycles                7 cycles
Throughput, every data port      1 beat a cycle          1.000
Media beats in the workload      0.98 a cycle            1.000
Rate switching                   no phase under 417 ps,  pass on the routed netlist (own check)
                                 no lost beat
SLVT share of cells              25%                     7.7% (own check)
Routed utilization               62%                     62.45% (own check)
Aspect ratio                     1.6:1                   1.600
Static IR drop per rail          2%                      1.02% VDD, 0.96% VSS (estimate)
Signal layers                    M1 to M7                M2 to M7
Die area, frozen outline         47,328 um2              47,327.8 um2, unchanged
Keep-out at the southwest        a fifth of the width,   56.052 x 44.280 um, no cell and no
corner                           a quarter of the        wire below M6 (``make
                                 height, nothing below   eco-layout-check``)
                                 M6
Pin edges                        as specified            held (layout check, frozen pins and
                                                         order)
Placed cells                     about 85,000            98,501
SRAM macros                      22                      22
Mutants caught                   26 of 30, 14 of 20      29 of 30, 20 of 20
Line and branch coverage         90%                     99.56%, 99.09%
===============================  ======================  ======================================

The placed count is above the plan's figure because the intake and
egress hold in flip-flops the data that one beat a cycle needs.
Section 14 of the specification gives the count by unit. The workload
power is 279.3 mW (estimate).

7.4 The walker fault
--------------------

Release 1.0.1's walker keeps its highest superseding number from one
checkpoint to the next. After 2^31 accepted headers with no superseded
record, the modulo compare places that number ahead of every header, so
the next checkpoint waits for ever, the log fills and ``fg_req_ready``
stays low until a core reset. At one record a cycle at 1.2 GHz that is
1.8 s of writes with no line rewritten before its replay, so an engine
in service can reach it. The message model with wrapping sequence
numbers found it (section 5.3 of the model notes). No run can reach
2^31 records, so ``make walker-age`` forces the aged number in the
``conflicts`` run and fails on release 1.0.1 (section 2.6 of the
testbench notes). The fault stays in release 1.0.1, whose row
``lre/walker_superseding_age`` in ``signoff/pending`` concerns
configuration ``lre`` alone.

Release 1.1 closes it and has no such row. ``make walker-age-eco``
passes on the patched RTL, and the gate-level probe (``make
netlist-walker-age``), forced by the registers' netlist names, fails on
r09's routed netlist and passes on the ECO's.

7.5 The RTL change
------------------

When a checkpoint is formed, a kept superseding number that lies before
the checkpoint's head is set to the number below the head (section 6.4
of the specification). The change of record is
``eco/lre_walker_superseding.patch``, one assignment at the limit step
of the checkpoint, which ``make eco-rtl`` applies to a copy of ``rtl/``:

.. code-block:: text

   CP_LIMIT: begin
     cp_state <= CP_WAIT;
     cp_limit <= highest_superseding;
   + if ($signed(highest_superseding - cp_head) < 0 && !candidate_q) begin
   +   highest_superseding <= cp_head - 1'b1;
   + end
   end

On the patched RTL the reference model's 48 tests and the Murphi models
with the patched rule pass, the twelve bench runs and ``wrap`` give the
same logs as release 1.0.1's RTL apart from tool lines, the walker
property holds and the age probe passes (``make walker-age-eco``). Of
the seven mutants of the new lines, four are killed by the probe and
three are equivalent (section 2.7 of the testbench notes). Row R21 of
the design review gives the failing case, its severity, the fix and its
test.

7.6 The ECO
-----------

The ECO is a make stage after r09's final stage (``make eco-final
eco-gds``). ``flow/eco_walker.py`` simulates r09's routed netlist and the
patched RTL's synthesis on 4,096 random states and finds that exactly
the 32 bits of ``u_walker.highest_superseding`` change their next
state. Their cones in the patched synthesis hold 253 cells that r09
lacks. The ECO logic, ``eco/lre_walker_superseding_eco.sv``, synthesized
alone to a timing budget, is 191 cells, and it is checked against the
patched netlist on r09's registers before any edit.
``flow/eco_walker.tcl`` places the new cells in free sites beside the
walker's registers without moving or resizing a start cell, repairs
only the new logic with 14 buffers, routes the touched nets again (470
nets rerouted in all) and refills. Every pin, the outline and the clock tree are kept. The
stage takes 4 minutes. The record is the record of run r10.

The picture below shows the new cells beside the 32
``highest_superseding`` flops (``make eco-picture``).

.. image:: eco_cells.png
   :width: 400

The ECO's own targets were set from the change before its layout run.
The table below gives them against sign-off's frozen check on r10.

===============  ======  ======  ===========================================
Figure           Target  r10     Basis of the target
===============  ======  ======  ===========================================
cells_added      506     205     twice the 253 cells of the changed logic
                                 in the synthesis of the patched RTL
cells_moved      0       0       no start cell moves
cells_removed    0       0       no start cell goes, and fillers give way
nets_rerouted    648     470     twice the 324 nets that the change touches
===============  ======  ======  ===========================================

Ports, pins, pin order, outline, placement and clock tree are those of
r09 (sign-off's frozen check). The table below sets the main figures of
r10 against r09's. Setup and hold come from sign-off on extracted wires.
Insertion, skew, utilization and the SLVT share come from the own
checks.

=============================  ===============  ===============
Figure                         r09 (1.0.1)      r10 (1.1)
=============================  ===============  ===============
Setup slack, full rate at SS   +30.8 ps         +22.8 ps
Setup slack, derated at SS     +53.4 ps         +52.8 ps
Setup slack, shift at SS       +247.4 ps        +247.4 ps
Hold slack at FF, every mode   +13.2 ps         +13.2 ps
Hold slack at SS, every mode   +35.4 ps         +35.4 ps
Insertion, full and derated    356.6, 353.2 ps  356.6, 353.2 ps
Skew over every sink           42.2 ps          42.2 ps
Placed cells                   98,296           98,501
Routed utilization             62.40%           62.45%
SLVT share of cells            7.5%             7.7%
Wire length                    915,142 um       917,872 um
Workload power (estimate)      279.3 mW         279.3 mW
Static drop, VDD and VSS       1.02%, 0.96%     1.02%, 0.96%
Router markers, DRC faults     0, 0             0, 0
Mutants caught                 29 of 30, 20/20  29 of 30, 20/20
Line and branch coverage       99.56%, 99.08%   99.56%, 99.09%
Walker-age probe, netlist      fails            passes
=============================  ===============  ===============

The worst setup path of r10 at full rate is the frozen next state of
``highest_superseding[31]`` through its new select cell, which had
48.3 ps at that pin in r09. Of the other figures that sign-off records
in ``runs/signoff.csv``, the cell area grew by 0.14%, the wire length by
0.30% and the power by less than 0.01%. The synthesized cells (85,329)
are those of the patched RTL's synthesis, which the layout of r10 does
not use.

7.7 Build and checks
--------------------

``signoff/lre_setup.toml`` holds the modes, ports, macros, inserted
scan, allowances and crossings that the configurations share, so that
they stay equal. In release 1.1 ``make ci`` also took the ECO through
its detailed route, refused a swapped binding of the ECO logic, and
proved the ECO's netlist equal to the patched RTL's synthesis and that
equal to the patched RTL. ``make eco-checks`` runs the own checks, the
gate-level ``wrap`` run and walker-age probe, and the hand-off views on
the ECO's layout. In release 1.1 ``make signoff`` built r09 and the ECO
from the sources and judged the ECO.

The whole of ``make ci`` in release 1.1 ran the bench, coverage and
mutants through the sign-off command, the clock-mux bench, the model
tests, the walker property and age probe on the frozen and the patched
RTL, the bench log compare and the mutants of the ECO's new lines,
synthesis, equivalence of the synthesized netlist with the RTL, the flow
through detailed routing, the hold ECO stage, fill and the final
timing, equivalence of the routed netlist with the synthesized one, the
early sign-off run on the placed design, and the layout and routing
checks. Then it took the walker ECO through its detailed route, fill
and final netlist, checked its routing and slack, and proved its
netlist equal to the patched RTL's synthesis and that equal to the
patched RTL. The checks that need only the sources ran beside synthesis
and the layout, each step at its own pinned thread count, so the
layouts were the same byte for byte as those of a serial build.

7.8 Open items and known limits
-------------------------------

At release 1.1 ``signoff/pending`` held two rows:

- ``lre/walker_superseding_age`` concerns release 1.0.1 (configuration
  ``lre``) alone. Section 6.4 gives it.
- ``lre_eco1:equiv:registers`` is a row of the sign-off command, whose
  reason starts with ``tool:``. Sign-off's equivalence check leaves the
  next state of 32 registers undecided at its conflict limit between the
  ECO's routed netlist and the patched RTL's synthesis, all of them the
  intake's CRC record (``u_intake.s2_crc_record[0]`` to ``[31]``), which
  the ECO does not touch. Synthesis of the patched RTL builds the
  unchanged CRC tree in another order than r09's netlist, which the ECO
  keeps. eqcheck proves the ECO's routed netlist equal to the patched
  RTL's synthesis (``make eco-eqcheck-routed``) and that equal to the
  patched RTL (``make eco-eqcheck``), both EQUIVALENT, and sign-off's
  ``rtl`` check passes on the routed netlist against the patched RTL.
  The release run of release 1.1 found the same 32 registers, so its
  verdict is SIGNOFF FAIL.

The limits below were known at release 1.1. Those that hold for
release 1.2 too stand in the README.

- The macros have only a typical timing view, so timing through them,
  power and IR drop are estimates.
- Sign-off's mutant check simulates a flattened design with no walker
  module, so the walker-age probe, which binds into the walker, cannot
  judge its mutants there. The seven mutants of the ECO's new lines are
  judged by ``make eco-mutants``: four are killed by the probe and three
  are equivalent (section 2.7 of the testbench notes). None of them
  fails any of the thirteen port-level runs.
- The probe's ``+limit_candidate`` case, which kills the mutant without
  ``!candidate_q``, fired on the patched RTL but not in the probe's own
  run on the routed netlists, whose walker runs some cycles apart. A
  second gate-level run, seed 3 of ``conflicts`` (``make
  netlist-limit-candidate``, part of ``make eco-checks`` from commit
  93ff9ba on), met such a limit on the ECO's routed netlist, and the
  candidate was taken, while a netlist copy whose checkpoint term
  ignores the candidate lost it. The seed was found by trying seeds 1 to
  9, and only seed 3 met one, so a change in the netlist's timing of the
  walker could need it found again. From commit 8310bde on, the probe
  makes the case itself on every netlist, r10's among them (section
  6.1).
- The patched walker cannot leave a kept number that has already aged
  to 2^31, which it can no longer reach. The reference model drops an
  accepted kept number, a coarser rule that gives the same checkpoints
  in every reachable state, and recovers from that state too.
- The ECO logic reads the core reset synchroniser's output at its flop.
  The added load slows that flop by 9.6 ps, which moves the
  ``fg_rsp_valid`` arc of the SS models by 13.7 ps (2.2%), and the port
  keeps 95.2 ps of slack. The router also rewired ten leaf nets of the
  core clock tree beside the new cells, with insertion and skew
  unchanged to 0.1 ps.
- The ECO's worst setup path, the frozen next state of
  ``highest_superseding[31]`` through its new select cell, keeps 15.4 ps
  in the flow's extracted timing, against 48.3 ps in r09.
- The static low phase at the mux output at SS is 406.8 ps with the
  late and early derates set against each other, below 417 ps. The
  simulation, which has no cell delay, shows 416.7 ps.
- A mutant of the log walker (``entry_before_tail`` held at 1)
  survives sign-off's mutant run. A testbench property covers it in 12
  of 13 runs, across the wrap in ``wrap``, and with it held at 1 no
  output changes.
- The ``wrap`` run does not count in a release run.
- DRC ran on 101 of the die's 504 windows, as sign-off draws them.
- Sign-off's ``rtl`` check rests on random cycles for the points that
  it cannot prove.
- The kit gives no antenna areas, so the abstract carries none.
- The hand-off models leave out exceptions with ``-to``, which stand in
  the hand-off SDC.
- Hold at FF is +13.2 ps inside the block. The chip's flat timing has
  read a block's hold 4 to 6 ps worse than the block alone.
- ``make signoff`` was not run as one command. Its build steps ran as
  one make command from a clean checkout of commit 3ac0171 (51 minutes,
  r09's and r10's netlists and DEFs byte for byte). On that build the
  sign-off command then ran with ``--release`` (3 hours), and beside it
  the own checks and both proofs (``make eco-checks eco-eqcheck
  eco-eqcheck-routed``, 58 minutes, all passed).

7.9 Rebuilding
--------------

At release 1.1, ``make signoff`` synthesized the RTL, took it through
every layout stage of r09 to GDS, applied the patch, synthesized the
patched RTL and the ECO logic, ran the ECO stage to GDS, ran the whole
sign-off on ``lre_eco1`` and then the own checks on the ECO's layout
(``make eco-checks``, about 50 minutes) with both equivalence proofs.
``make signoff-eco1`` does the same now (section 3).

The flow runs with fixed thread counts. A first ``.ci/run`` on commit
09ed32e, beside a whole sign-off run, took 41 minutes (2,477 s). ``.ci/run`` on a clean checkout of commit 790c4b0, with an empty home
folder, passed in 42 minutes (2,491 s), and its routed netlists and DEFs
were r09's and r10's byte for byte (r10: netlist MD5 ``e0d8f5eb...``,
DEF ``5820b5f5...``). Its critical path was synthesis and r09's layout
to the final stage (27.5 minutes) and its checks (4.5 minutes), the ECO
stage (5.5 minutes), and the ECO's final stage with the two equivalence
proofs beside it (4 minutes). The release run judged a build of r09 and
r10 that gives the same netlists and DEFs. ``make eco-checks`` passed
from a clean checkout in 47 minutes.

After the release, the build steps of ``make signoff`` ran as one make
command from a clean checkout of commit 3ac0171 in 51 minutes, at 4
threads for each layout step, and gave r09's routed netlist and DEF
(MD5 ``3080a4fb...``, ``14ec5b4d...``) and r10's (``e0d8f5eb...``,
``5820b5f5...``) byte for byte. ``.ci/run`` on another clean checkout of
that commit, with an empty home folder, passed beside it in 42 minutes
(2,513 s) with the same routed netlists and DEFs. On that build a
second release run, which tried the tool row again, ended SIGNOFF FAIL
on the same 32 registers and passed everything else, and ``make
eco-checks eco-eqcheck eco-eqcheck-routed`` passed (section 9 of the
record of run r10). ``make eco-checks`` at commit 424c85b, on the same
build with the machine to itself, passed in 15 minutes (879 s), the
limit-candidate run and its case among its checks.

``.ci/run`` on a clean checkout of commit 5d764be, with an empty home
folder and no other run on the machine, passed in 41 minutes (2,446
s), against an aim of 30 that the ECO stage may exceed by its own time,
with r09's DEF and r10's routed netlist byte for byte.

8 Release 1.0.1
===============

8.1 Contents and sign-off
-------------------------

Release 1.0.1 is commit 54cdd7d, on run r09, judged by the
configuration ``signoff/lre.toml``. It adds to release 1.0 (commit
8a3de87) the verification of the sequence numbers across their 32-bit
wrap: the ``wrap`` bench run, 16 reference model tests, a message model
whose numbers wrap, the walker property evaluated across the wrap, and
the largest distance of two live numbers in section 2.2 of the
specification. It also runs the checks of a landing side by side. It
changes no file of the RTL, the constraints or the layout scripts, so
its layout is still run r09. The wrap runs are recorded in the record of
the wrap verification.

For this release r09 was built again from a clean checkout (``make
synth final gds`` in ``build/r09``), and its routed netlist and DEF
equal r09's byte for byte (MD5 ``3080a4fb...`` and ``14ec5b4d...``).
Its release run (``signoff run signoff/lre.toml -D layout=build/r09
--release``) judged that build and ended in **SIGNOFF PASS**, with 29
groups passed and all 27 recorded figures matched, in 2 hours 52
minutes. ``signoff/pending`` then held one row of the project's own,
the walker fault, which sign-off does not judge. Nothing is open in
sign-off itself for release 1.0.1. ``make checks eqcheck-routed`` at
commit 54cdd7d passed on the same files, and ``.ci/run`` on a clean
checkout of that commit, with an empty home folder and the release run
beside it, passed in 31 minutes (1,866 s) with r09's routed netlist and
DEF byte for byte. The record of run r09 gives the release run.

Release 1.0.1 keeps the walker fault of section 8.4, which the message
model found, and is therefore not signed off in full. It stays
buildable: ``make`` still builds r09 byte for byte. At release 1.0.1
``make signoff`` built r09 to GDS, ran the whole sign-off on ``lre`` and
then ``make checks`` and the routed equivalence, which ``make
signoff-lre`` does now.

8.2 Results against the targets
-------------------------------

The table below gives each target of the specification against the
measured result of run r09, with the check that made it. Releases 1.0
and 1.0.1 share these figures.

===============================  ==================  ====================================  ===============
Target                           Limit               Result                                Source
===============================  ==================  ====================================  ===============
Setup slack, full rate at SS     0                   +30.8 ps, extracted                   r09, sign-off
Setup slack, derated at SS       0                   +53.4 ps, extracted                   r09, sign-off
Setup slack, shift at SS         0                   +247.4 ps, extracted                  r09, sign-off
Hold slack at FF, every mode     0                   +13.2 ps, extracted                   r09, sign-off
Hold slack at SS, every mode     0                   +35.4 ps, extracted                   r09, sign-off
Insertion delay, full rate       380 ps              356.6 ps (extracted, derated)         r09, own check
Insertion delay, derated         380 ps              353.2 ps (extracted, derated)         r09, own check
Skew, both modes                 60 ps               42.2 ps over every sink               r09, own check
core_clk_out against port        none given          +8.8 ps SS, +4.4 ps FF                r09, own check
registers' mean
Intake to media command          7 cycles            7 cycles                              r09, sign-off
Media beats per cycle, workload  0.98                1.000                                 bench, own check
Read stream, each data port      1 beat a cycle      1.000                                 bench, own check
Shortest core clock phase        417 ps              416.7 ps, RTL and routed netlist      own checks
Rate switching with reversals    no short phase,     pass, RTL and routed netlist          r09, own check
                                 no lost beat
SLVT share of cells              25%                 7.5%                                  r09, own check
Routed utilization               62%                 62.40%                                r09
Aspect ratio                     1.6                 1.600                                 r09
Placed cells                     about 85,000        98,296 (84,807 synthesized)           r09, sign-off
Router markers                   0                   0                                     r09
Sign-off routing and DRC faults  0                   0 (DRC on 101 of 504 windows)         r09, sign-off
Static IR drop per rail          2%                  1.02% VDD, 0.96% VSS (estimate)       r09, sign-off
Workload power                   none given          279 mW (estimate)                     r09, sign-off
Scan chains shifted              16                  16 of 16                              r09, own check
Control outputs known after      every reset         none unknown, both rates              r09, own check
reset
Mutants caught                   26 of 30, 14 of 20  29 of 30, 20 of 20                    r09, sign-off
Line and branch coverage         90%                 99.56%, 99.08%                        r09, sign-off
===============================  ==================  ====================================  ===============

The macros have a typical timing view only, so every figure through
them is an estimate, and so are power and drop, which rest on the macro
powers that the specification gives.

8.3 Clock tree and worst paths
------------------------------

Insertion delay and skew per mode are in the table below, from run r09,
in ps, from the PLL pin (``scan_clk`` in ``shift``) through the mux to
every register and macro clock pin, late arrivals with the constraints'
derates on the extracted clock nets (``make clock-report``). Full and
derated at SS are judged, and shift and FF are given for information.

=======  ======  =========  =====
Mode     Corner  Insertion  Skew
=======  ======  =========  =====
full     SS      356.6      42.2
full     FF      229.8      29.6
derated  SS      353.2      42.2
derated  FF      227.4      29.6
shift    SS      311.7      42.2
shift    FF      202.2      29.6
=======  ======  =========  =====

Sign-off's report gives ``clock_skew_ns`` 0.305 and
``clock_latency_ns`` 0.320. The skew spans the clock mux's own flops,
which run on the PLL clock ahead of the mux, as well as the core tree,
and the latency is the mean arrival at the port registers, so neither
is measured as the targets are. The record of run r09 gives the span of
each.

The worst setup path at full rate is the media port's ``mem_rsp_valid``
into the egress read-return registers. In ``derated`` the binding path
is the register handshake's held request, bounded at the full-rate
period in every mode, which is why ``derated`` reads more slack than
``full``. The worst hold paths are a slice's write tag into its macro.
The flow's ECO stage keeps 12 ps of hold in hand on the extracted
wires, so that the chip's flat timing, which has read a block's hold 4
to 6 ps worse than the block alone, still leaves about 7 ps.

8.4 Open items
--------------

``signoff/pending`` holds the row ``lre/walker_superseding_age`` for
release 1.0.1, a fault of its walker. The walker keeps the highest
superseding number from one checkpoint to the next. After 2^31 accepted
headers with no superseded record, which is a few seconds of writes to
lines that are not written again before their replay, the modulo
compare places the number ahead of every header. The next checkpoint
then waits for ever, the log fills and ``fg_req_ready`` stays low until
a core reset. The message model with wrapping sequence numbers found it
(section 5.3 of the model notes). No run can reach 2^31 records, so
``make walker-age`` forces the aged number in the ``conflicts`` run and
fails on the frozen walker (section 2.6 of the testbench notes). The
walker ECO of release 1.1 closes it (section 7.4), and the RTL of
release 1.2 has the same fix.

The known limits of release 1.1 in section 7.8 that do not concern the
ECO hold for release 1.0.1 too.

9 Release 1.0
=============

Release 1.0 is commit 8a3de87, on run r09, judged by the configuration
``signoff/lre.toml``. Run r09 is the RTL of commit c48df64 taken through
the flow of commit 1a4af88. The RTL was frozen at a025db4 and changed
once since, in the clock mux (commit c48df64), because the clock mux
stimulus on the routed netlist stopped the core clock after a reversal
of ``rate_sel`` (section 8.2 of the specification). The record of run
r09 gives the layout and its sign-off, and the run table lists every
run before it.

The whole sign-off run on r09 with ``--record`` ended in SIGNOFF PASS
with 28 groups passed. The release run, made on r09 from a clean clone
of commit 8a3de87 (``signoff run signoff/lre.toml -D layout=build/r09
--release``), ended in **SIGNOFF PASS** with 29 groups passed, all 27
recorded figures matched and nothing open, in 3 hours 9 minutes.
``signoff/pending`` was empty. A build of commit 8a3de87 from a clean
checkout (``make synth final gds``, then ``make checks eqcheck-routed``,
the steps of ``make signoff`` ahead of and after the sign-off command)
gave the synthesized netlist, the routed netlist and the DEF of r09 byte
for byte, a GDS that differs only in its time stamps, and passed every
own check. Its results are those of section 8.2.

The walker fault that the wrap verification of release 1.0.1 found
(section 8.4) is in the RTL of release 1.0 too, since release 1.0.1
changes no file of the RTL.
