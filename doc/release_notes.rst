.. ------------------------------------------------------------------
.. release_notes.rst: release 1.1 of the log replay engine
.. ------------------------------------------------------------------

=====================================
curlew-lre release 1.1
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
172.8 um, with 22 SRAM macros and 98,501 placed cells, and is judged at
SS (0.63 V, 100 C) with 5% OCV, with hold also at FF.

Release 1.1 is release 1.0.1 with one functional ECO of the log walker,
made on the routed database of release 1.0.1 (run r09) and kept as run
r10. It closes the walker fault that release 1.0.1 still has (section
5). Its release run is given in section 3.

2 Release contents
==================

Release 1.1 is commit 42fbb18, on which the release run of
section 3 was made. It adds to release 1.0.1 (commit 54cdd7d) the
patch of the walker, the ECO stage on r09's routed database, the sign-off
configuration of the ECO and the checks of the ECO's layout. The RTL,
the constraints and the layout scripts of release 1.0.1 are unchanged in
the repository, and ``make`` still builds r09 byte for byte (routed
netlist MD5 ``3080a4fb...``, DEF ``14ec5b4d...``), so that release
1.0.1 can be rebuilt and its configuration ``signoff/lre.toml`` still
judges it. The last commit that changes a file that the build reads is
790c4b0; the commits from there to 42fbb18 change documents
alone. The commits after 42fbb18 add these notes, the release run
to the run records, the release statement of the README, a note on the
ECO's hand-off views in the integration notes, and the frozen flow's
layout check on the ECO's DEF to ``make eco-checks`` (section 3); none
of them changes a file that the build or sign-off reads.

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

3 Sign-off
==========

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
``--record``, figures to ``runs/``              SIGNOFF FAIL, 28 groups passed; equiv
                                                left 32 registers undecided, and their
                                                row was written after the run had read
                                                the pending list
``--only equiv``, the row listed                SIGNOFF PARTIAL, equiv OPEN, the same
                                                32 registers
``--release``, commit 42fbb18                   SIGNOFF FAIL, 29 groups passed and 27
(release 1.1)                                   of 27 recorded figures matched; equiv
                                                left the same 32 registers undecided,
                                                an open item, which a release does
                                                not allow
``--release`` again, on a rebuild from a        SIGNOFF FAIL, the same 29 groups
clean checkout of commit 3ac0171                passed, 27 figures matched, the same
                                                32 registers undecided
==============================================  ========================================

The release run of release 1.1 (``signoff run signoff/lre_eco1.toml
--release -j 4``) was made at the start of a session on commit 42fbb18,
on the build of r09 and r10 described in section 8, and took 2 hours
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
``signoff/pending``, a row of the sign-off command (section 6): its
figure is 32 of 19,611 registers undecided, all of them the intake's
CRC record, which the ECO does not touch. Sign-off lists it as open,
and a release run allows nothing open, so the verdict is SIGNOFF FAIL
and **release 1.1 is not signed off**. Every other check of the
configuration passed at the limits of release 1.0.1. Antenna, rebuilt,
levels and faults had nothing to judge: the kit has no antenna rules,
no rebuilt view and no fault is listed, and the block has no hardened
macro.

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
eco-checks`` with it passed again on r10 at commit 89842e5.
eqcheck
proves the ECO's routed netlist equal to the patched RTL's synthesis,
and that equal to the patched RTL.

4 Results against the targets
=============================

The table below gives every target of the specification against the
result of run r10. Timing is on extracted wires with the derates of
the constraints, from the ``--record`` run unless an own check is named.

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
Pin edges                        as specified            held (layout check; frozen pins and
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

5 Changes in release 1.1
========================

5.1 The walker fault
--------------------

Release 1.0.1's walker keeps its highest superseding number from one
checkpoint to the next. After 2^31 accepted headers with no superseded
record, the modulo compare places that number ahead of every header, so
the next checkpoint waits for ever, the log fills and ``fg_req_ready``
stays low until a core reset. At one record a cycle at 1.2 GHz that is
1.8 s of writes with no line rewritten before its replay, so an engine
in service can reach it. The message model with wrapping sequence
numbers found it, and ``make walker-age`` forces the aged number in the
``conflicts`` run and fails on release 1.0.1. The fault stays in release
1.0.1, whose row ``lre/walker_superseding_age`` in ``signoff/pending``
concerns configuration ``lre`` alone. Release 1.1 closes it and has no
such row.

5.2 The RTL change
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

5.3 The ECO
-----------

The ECO is a make stage after r09's final stage (``make eco-final
eco-gds``). ``flow/eco_walker.py`` simulates r09's routed netlist and the
patched RTL's synthesis on 4,096 random states and finds that exactly
the 32 bits of ``u_walker.highest_superseding`` change their next
state; their cones in the patched synthesis hold 253 cells that r09
lacks. The ECO logic, ``eco/lre_walker_superseding_eco.sv``, synthesized
alone to a timing budget, is 191 cells; it is checked against the
patched netlist on r09's registers before any edit. ``flow/eco_walker.tcl``
places the new cells in free sites beside the walker's registers
without moving a start cell, repairs only the new logic, routes the
touched nets again and refills. The stage takes 4 minutes. The record
is ``runs/r10_walker_eco.rst``.

The ECO's own targets were set from the change before its layout run.
The table below gives them against sign-off's frozen check on r10.

===============  ======  ======  ===========================================
Figure           Target  r10     Basis of the target
===============  ======  ======  ===========================================
cells_added      506     205     twice the 253 cells of the changed logic
                                 in the synthesis of the patched RTL
cells_moved      0       0       no start cell moves
cells_removed    0       0       no start cell goes; fillers give way
nets_rerouted    648     470     twice the 324 nets that the change touches
===============  ======  ======  ===========================================

Ports, pins, pin order, outline, placement and clock tree are those of
r09 (sign-off's frozen check). The table below sets r10 against r09.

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
Wire length                    915,142 um       917,872 um
Workload power (estimate)      279.3 mW         279.3 mW
Walker-age probe, netlist      fails            passes
=============================  ===============  ===============

The worst setup path of r10 at full rate is the frozen next state of
``highest_superseding[31]`` through its new select cell, which had
48.3 ps at that pin in r09.

5.4 Build and checks
--------------------

``signoff/lre_setup.toml`` holds the modes, ports, macros, inserted
scan, allowances and crossings that both configurations share, so that
they stay equal. ``make ci`` now also takes the ECO through its detailed
route, refuses a swapped binding of the ECO logic, and proves the ECO's
netlist equal to the patched RTL's synthesis and that equal to the
patched RTL. ``make eco-checks`` runs the own checks, the gate-level
``wrap`` run and walker-age probe, and the hand-off views on the ECO's
layout. ``make signoff`` builds r09 and the ECO from the sources and
judges the ECO.

6 Open items and known limits
=============================

``signoff/pending`` holds two rows:

- ``lre/walker_superseding_age`` concerns release 1.0.1 (configuration
  ``lre``) alone; section 5.1 gives it.
- ``lre_eco1:equiv:registers``: sign-off's equivalence check leaves the
  next state of 32 registers undecided at its conflict limit, all of
  them the intake's CRC record (``u_intake.s2_crc_record[0]`` to
  ``[31]``), which the ECO does not touch. Synthesis of the patched RTL
  builds the unchanged CRC tree in another order than r09's netlist,
  which the ECO keeps. The row's reason starts with ``tool:``. eqcheck
  proves the ECO's routed netlist equal to the patched RTL's synthesis
  (``make eco-eqcheck-routed``) and that equal to the patched RTL
  (``make eco-eqcheck``), both EQUIVALENT, and sign-off's ``rtl`` check
  passes on the routed netlist against the patched RTL.

The limits below are known and stand in the README.

- The macros have only a typical timing view, so timing through them,
  power and IR drop are estimates.
- Sign-off's mutant check simulates a flattened design, so the
  walker-age probe, which binds into the walker, cannot judge the new
  lines' mutants there; ``make eco-mutants`` does.
- The probe's ``+limit_candidate`` case fires on the patched RTL but not
  in the probe's own run on the routed netlists. A second gate-level run
  (seed 3 of ``conflicts``, ``make netlist-limit-candidate``) meets it on
  the ECO's netlist, where the candidate is taken; it rests on that one
  seed.
- The patched walker cannot leave a kept number that has already aged
  to 2^31, a state that it can no longer reach.
- The ECO logic reads the core reset synchroniser's output at its flop,
  which moves the ``fg_rsp_valid`` arc of the SS models by 13.7 ps; the
  port keeps 95.2 ps of slack.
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
- ``make signoff`` was not run as one command: its build, its sign-off
  runs and its own checks were each run as section 8 describes, and
  later in order on one build from a clean checkout.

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
``make signoff`` synthesizes the RTL, takes it through every layout
stage of r09 to GDS, applies the patch, synthesizes the patched RTL and
the ECO logic, runs the ECO stage to GDS, runs the whole sign-off on
``lre_eco1`` and then the own checks on the ECO's layout with both
equivalence proofs. ``build`` may be a link to a scratch folder. ``make
ci`` is the test command of a landing.

The flow runs with fixed thread counts. ``.ci/run`` on a clean checkout
of commit 790c4b0, with an empty home folder, passed in 42 minutes
(2,491 s), and its routed netlists and DEFs were r09's and r10's byte
for byte (r10: netlist MD5 ``e0d8f5eb...``, DEF ``5820b5f5...``). The
release run judged a build of r09 and r10 that gives the same netlists
and DEFs. ``make eco-checks`` passed from a clean checkout in 47
minutes.

After the release, the build steps of ``make signoff`` ran as one make
command from a clean checkout of commit 3ac0171 in 51 minutes, with the
same netlists and DEFs, and ``.ci/run`` on that commit passed in 2,513 s
beside it. On that build a second release run, which tried the tool row
again, ended SIGNOFF FAIL on the same 32 registers and passed everything
else, and ``make eco-checks eco-eqcheck eco-eqcheck-routed`` passed
(section 9 of the run record of r10).

9 Release 1.0.1
===============

Release 1.0.1 (commit 54cdd7d, run r09) added to release 1.0 (commit
8a3de87) the verification of the sequence numbers across their 32-bit
wrap: the ``wrap`` bench run, 16 reference model tests, a message model
whose numbers wrap, the walker property evaluated across the wrap, and
the largest distance of two live numbers in section 2.2 of the
specification. Its release run (``signoff run signoff/lre.toml -D
layout=build/r09 --release``) ended in SIGNOFF PASS with 29 groups
passed, and its figures are those of the r09 column above. It keeps the
walker fault of section 5.1, which the message model found, and is not
signed off in full. Its record is ``runs/r09_closing.rst`` and the wrap
runs are in ``runs/wrap_verification.rst``.
