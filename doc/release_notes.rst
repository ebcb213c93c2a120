.. ------------------------------------------------------------------
.. release_notes.rst: release 1.0.1 of the log replay engine
.. ------------------------------------------------------------------

=====================================
curlew-lre release 1.0.1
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
a 400 MHz AHB-Lite clock. It is built in the ASAP7 kit, 273.888 um by
172.8 um, with 22 SRAM macros and 98,296 placed cells, and its release
run passed sign-off at SS (0.63 V, 100 C) with 5% OCV, with hold also at
FF. One fault of the walker is open (section 6), so the block is not
signed off in full.

2 Release contents
==================

Release 1.0.1 is commit 54cdd7d, on which the release run of section 3
was made. It adds to release 1.0 (commit 8a3de87) the verification of
the sequence numbers across their 32-bit wrap, which section 5 lists,
and runs the checks of a landing side by side. It changes no file of the
RTL, the constraints or the layout scripts, so its layout is still run
r09, the RTL of commit c48df64 taken through the flow of commit 1a4af88.
The Makefile gained the new test targets, the parallel ``make ci`` and a
rule that names the floorplan stage's second output, and a build of
commit 54cdd7d from a clean checkout gave the routed netlist and DEF of
r09 byte for byte (section 8). The commits after it add these notes, the
run records and the release statement of the README, and change no file
that the build or sign-off reads.

The table below lists what the release holds and where it is kept.

===========================  ================================================
Part                         Place
===========================  ================================================
RTL and wrappers             ``rtl/``
testbenches                  ``tb/``, notes in ``doc/testbench.rst``
reference and Murphi models  ``model/``, notes in ``doc/models.rst``
constraints of the modes     ``constraints/``
synthesis and layout         ``flow/``, ``tools/``
own checks                   ``scripts/``
sign-off configuration       ``signoff/``
specification                ``doc/specification.rst``,
                             ``doc/interface.rst``
integration notes            ``doc/integration.rst``
design review                ``doc/design_review.rst``
run table and records        ``runs/``
===========================  ================================================

The hand-off views (GDS, LEF abstract, netlists, SPEF, SDC per mode and
Liberty per functional mode and corner) are built by ``make handoff``
and read back by ``make handoff-check``. Section 6 of the integration
notes lists them with the margins that each model holds.

3 Sign-off
==========

Sign-off is the installed ``signoff`` command with the configuration
``signoff/lre.toml``. It judged run r09 in the modes ``full``,
``derated`` and ``shift``, each at SS, FF and typical, on one routed
database. The table below gives the verdicts of the whole runs on r09
and of the run that renewed the bench figures for release 1.0.1.

==============================================  ========================================
Run                                             Verdict
==============================================  ========================================
``--record``, figures to ``runs/``              SIGNOFF PASS, 28 groups passed
``--release``, commit 8a3de87 (release 1.0)     SIGNOFF PASS, 29 groups passed
``--only`` lock, design, bench, coverage and    5 groups passed, the 12 bench figures
mutants with ``--record``, working tree of      written unchanged
commit 54cdd7d
``--release``, commit 54cdd7d (release 1.0.1)   SIGNOFF PASS, 29 groups passed
==============================================  ========================================

The release run of release 1.0.1 (``signoff run signoff/lre.toml -D
layout=build/r09 --release``) holds every bar of a release: nothing
that sign-off judges may be open, and every figure must match the one
recorded in ``runs/signoff.csv``. All 27 recorded figures matched.
Frozen, antenna, rebuilt, levels and faults had nothing to judge: the
configuration freezes nothing, the kit has no antenna rules, and the
block has no hardened macro and no listed fault. It judged r09 as built
again from a clean checkout, equal to it byte for byte, took 2 hours 52
minutes, and its last lines are in the record of run r09. The row
``walker_superseding_age`` of ``signoff/pending`` is the project's own,
which sign-off does not judge.

The project's own checks passed on the same database at commit 54cdd7d:
clock tree insertion and skew, the forwarded clock, rate switching on
the routed netlist, four-state reset at both rates, scan shift through
all 16 chains, the SLVT share, the port rates, the XOR and XNOR arcs,
and the layout and routing checks. The routed netlist is proven equal to
the synthesized one, and the synthesized one to the RTL. The walker
age probe fails on the design, as section 6 says.

Sign-off's report gives ``clock_skew_ns`` 0.305 and ``clock_latency_ns``
0.320. The first spans the clock mux's own flops ahead of the mux as
well as the core tree, and the second is the mean arrival at the port
registers, so neither is measured as the targets of 60 ps skew and
380 ps insertion are. The record of run r09 gives each span.

4 Results against the targets
=============================

The table below gives every target of the specification against the
result of run r09. Timing is on extracted wires with the derates of
the constraints.

===============================  ======================  ======================================
Target                           Limit                   Result
===============================  ======================  ======================================
Setup slack, ``full`` at SS      0 (25 ps uncertainty)   +30.8 ps
Setup slack, ``derated`` at SS   0 (38 ps uncertainty)   +53.4 ps
Setup slack, ``shift`` at SS     0 (300 ps uncertainty)  +247.4 ps
Hold slack at SS, every mode     0 (8 ps uncertainty)    +35.4 ps
Hold slack at FF, every mode     0 (8 ps uncertainty)    +13.2 ps
Port budgets, every port         40%, 50%, 55%           met in ``full`` and ``derated``
Insertion delay, ``full``        380 ps                  356.6 ps
Insertion delay, ``derated``     380 ps                  353.2 ps
Skew, both functional modes      60 ps                   42.2 ps
Intake to media command          7 cycles                7 cycles
Throughput, every data port      1 beat a cycle          1.000
Media beats in the workload      0.98 a cycle            1.000
Rate switching                   no phase under 417 ps,  pass on the RTL and the routed
                                 no lost beat            netlist, 416.7 ps shortest
SLVT share of cells              25%                     7.5%
Routed utilization               62%                     62.40%
Aspect ratio                     1.6:1                   1.600
Static IR drop per rail          2%                      1.02% VDD, 0.96% VSS (estimate)
Signal layers                    M1 to M7                M2 to M7
Die area, frozen outline         47,328 um2              47,327.8 um2
Keep-out at the southwest        a fifth of the width,   56.052 x 44.280 um, no cell and no
corner                           a quarter of the        wire below M6 (layout check)
                                 height, nothing below
                                 M6
Pin edges                        as specified            held (layout check)
Placed cells                     about 85,000            98,296 (84,807 synthesized)
SRAM macros                      22                      22
===============================  ======================  ======================================

The placed count is above the plan's figure because the intake and
egress hold in flip-flops the data that one beat a cycle needs.
Section 14 of the specification gives the count by unit. The workload
power is 279 mW (estimate).

5 Changes in release 1.0.1
==========================

Sequence numbers are compared modulo 2^32, and release 1.0 had no run in
which live numbers lay on both sides of the wrap. Release 1.0.1 checks
every compare and difference of them across it, as listed below.

=============================  ==============================================================
Check                          Across the wrap
=============================  ==============================================================
reference model                16 new unit tests, each of which fails on a copy with plain
                               arithmetic (48 tests in all)
message model                  3-bit numbers that wrap, every compare modular, up to two
                               laps of the saved head, with a copy that uses a plain compare
                               and must fail
bench run ``wrap``             traffic with lines rewritten across the wrap, the walk queue
                               full across it, checkpoints on both sides, ``HEAD``, ``TAIL``,
                               ``SAVED_HEAD``, ``CRC_ERR_SEQ`` and ``RECOVERY_END`` read
                               across it, the directed cases, a recovery from a saved head
                               below it to an end above it, and a renumbering across it
walker property                evaluated 50 times across the wrap in ``wrap``
specification                  section 2.2 gives the largest distance of two live numbers,
                               ``LOG_SIZE``, and why every compare is exact
=============================  ==============================================================

The bench description takes twelve runs at most, so ``wrap`` is a second
bench in the sign-off configuration. Sign-off's coverage and mutant
checks run it, its bench and netlist checks do not, and a release run
does not count it. ``make walker-property`` runs it in the simulator.

The message model found a fault of the walker across the wrap, which is
open (section 6). ``make ci`` now runs the checks that need only the
sources beside synthesis and the layout, and took 31 minutes on a clean
checkout (section 8).

6 Open items and known limits
=============================

``signoff/pending`` holds one row of the project's own,
``walker_superseding_age``. It is a fault of the frozen walker, and the
release stands with it open.

- The walker keeps its highest superseding number from one checkpoint
  to the next. After 2^31 accepted headers with no superseded record,
  a few seconds of writes to lines that are not written again before
  their replay, the number reads as newer than every header, the next
  checkpoint waits for ever, the log fills and ``fg_req_ready`` stays
  low until a core reset. ``make walker-age`` forces that state and
  fails on the design. The fix is a functional ECO of ``lre_walker``,
  which ``make walker-age-fixed`` passes: when a checkpoint is formed, a
  kept number before the checkpoint's head is set to the number below
  the head (section 6.4 of the specification). Until then a chip that
  uses the block must not run 2^31 records in one session without a
  rewrite of a line whose record is queued, or must reset the core
  before that.

The limits below are known and stand in the README.

- The macros have only a typical timing view, so timing through them,
  power and IR drop are estimates.
- The static low phase at the mux output at SS is 406.8 ps with the
  late and early derates set against each other, below 417 ps. The
  simulation, which has no cell delay, shows 416.7 ps.
- A mutant of the log walker (``entry_before_tail`` held at 1)
  survives sign-off's mutant run. A testbench property covers it in 12
  of 13 runs, across the wrap in ``wrap``, and with it held at 1 no
  output changes.
- The ``wrap`` run does not count in a release run (section 5).
- DRC ran on 101 of the die's 504 windows, as sign-off draws them.
- Sign-off's equivalence rests on random cycles for 321 of 63,043
  compare points.
- The kit gives no antenna areas, so the abstract carries none.
- The hand-off models leave out exceptions with ``-to``, which stand in
  the hand-off SDC.
- Hold at FF is +13.2 ps inside the block. The chip's flat timing has
  read a block's hold 4 to 6 ps worse than the block alone.

7 Modes and corners
===================

The table below gives the modes of sign-off. Each mode was timed for
setup and hold at SS, FF and the typical corner, and power was taken at
the typical corner in ``full``.

=========  ===============================  ======================================
Mode       Core clock                       Case analysis
=========  ===============================  ======================================
full       PLL A at 1.2 GHz                 ``test_mode`` and ``scan_en`` low
derated    PLL B at 800 MHz                 ``test_mode`` and ``scan_en`` low
shift      ``scan_clk`` at 100 MHz          ``test_mode`` and ``scan_en`` high
=========  ===============================  ======================================

``hclk`` runs at 400 MHz in every mode. The setup figures of section 4
are the SS ones, the hold figures the worst of each corner.

8 Rebuilding
============

From a clean checkout with the tools of ``tools/README.rst`` installed,
``make signoff`` synthesizes the RTL, takes the netlist through every
layout stage to GDS, runs the whole sign-off and then the project's own
checks and the routed equivalence. ``build`` may be a link to a scratch
folder. ``make handoff`` then writes the hand-off views and ``make
handoff-check`` reads them back. ``make ci`` is the test command of a
landing.

The flow runs with fixed thread counts. For release 1.0.1, r09 was
built again from a clean checkout of commit dec96b5 (``make synth final
gds``), whose RTL, constraints and layout scripts are those of 54cdd7d.
It gave the routed netlist and the DEF of run r09 byte for byte, and a
GDS of the same size. The release run judged that build, and ``make
checks eqcheck-routed`` at commit 54cdd7d passed on a copy of it.
``.ci/run`` on a clean checkout of commit 54cdd7d, with an empty home
folder and the release run beside it, passed in 31 minutes (1,866 s),
and its routed netlist and DEF were r09's byte for byte too. ``make
signoff`` itself was not run as one command: its build, its sign-off run
and its own checks were each run as described here.
