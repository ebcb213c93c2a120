.. ------------------------------------------------------------------
.. r10_walker_eco.rst: functional ECO of the walker on run r09
.. ------------------------------------------------------------------

=====================================
R10 Walker ECO on run r09
=====================================

Run r10 is the functional ECO of the walker's kept superseding number,
made on the routed database of run r09 (release 1.0.1) by ``make
eco-final eco-gds``. The frozen walker keeps that number from one
checkpoint to the next, so after 2^31 accepted headers with none
superseded the next checkpoint waits for ever and the log fills
(``runs/wrap_verification.rst``). The RTL, the constraints and the
layout scripts of release 1.0.1 are unchanged, and ``make`` still builds
r09 byte for byte (routed netlist MD5 ``3080a4fb...``, DEF
``14ec5b4d...``). The sign-off configuration of the ECO is
``signoff/lre_eco1.toml``.

1 RTL change
============

The change of record is ``eco/lre_walker_superseding.patch``, which
``make eco-rtl`` applies to a copy of ``rtl/`` in ``build/eco1/rtl``.
It adds one assignment at the limit step of the checkpoint, where the
limit has already been taken (section 6.4 of the specification):

.. code-block:: text

   CP_LIMIT: begin
     cp_state <= CP_WAIT;
     cp_limit <= highest_superseding;
   + if ($signed(highest_superseding - cp_head) < 0 && !candidate_q) begin
   +   highest_superseding <= cp_head - 1'b1;
   + end
   end

On the patched RTL, the reference model's 48 tests and ``make model``
(14 runs, the message model with the patched rule) pass. The twelve
bench runs and ``wrap`` give the same logs as on the frozen RTL apart
from tool lines (``make eco-bench``), the walker property holds (``make
walker-property-eco``), and the age probe passes (``make
walker-age-eco``), while it still fails on the frozen walker. Of seven
mutants of the new lines, four are killed by the probe, one of them only
with its new ``+limit_candidate`` case, and three are equivalent, as
section 2.7 of the testbench notes argues (``make eco-mutants``). Line
and branch coverage on the patched RTL are 99.56% and 99.09%, the
figures of the frozen RTL with the two new lines and branches covered.

2 Logic change
==============

Synthesis of the patched RTL (``make eco-synth``) restructures logic far
from the walker, so its netlist cannot be copied into the routed start
cone by cone. ``flow/eco_walker.py`` therefore simulates both netlists
on the same 4,096 random states of their registers, macros and ports.
Exactly the 32 bits of ``u_walker.highest_superseding`` take another
next state, and the cones of those bits in the patched netlist hold 253
cells whose values r09's netlist lacks. That count set the target of
section 5.

Since the patch's assignment comes last under the walker's synchronous
reset, the new next state is the frozen one except when the drop applies
out of reset, where it is ``cp_head - 1``. That logic is written as
``eco/lre_walker_superseding_eco.sv``, whose inputs are the inverted
outputs of the walker's flops and the frozen next state, and is
synthesized alone against the budget of
``eco/lre_walker_superseding_eco.sdc`` (``make eco-logic``): 191 cells.
Before any edit, the script checks that the bound logic gives the
patched netlist's next state on every simulated state and that no other
register changes. Equivalence is proven after the route (section 6).

3 Layout
========

``flow/eco_walker.tcl`` reads r09's ``final.odb``, takes out the
fillers, locks every start cell, makes the new cells and nets, and
places each new cell at the weighted mean of the cells it connects to,
leaving out nets of more than eight pins. The start's cells and nets
are then held by dont_touch, so that repair sizes and buffers only the
new logic. Each touched net loses its wires, and the router connects it
afresh. The stage refills the free sites, and the frozen flow's final
stage extracts, times and writes the views.

Three runs of the stage were judged at global route, each on the paths
through the new logic at SS in ``full``:

====  ==================================  ===========  ===========  =========================================
Try   ECO logic and placement             Placed (ps)  Repaired     Cause
====  ==================================  ===========  ===========  =========================================
1     170 cells for area, plain mean      -288.3       stopped      ripple compare of 12 levels, select of 53
2     191 cells to the budget, plain      -105.2       -79.6        data cells drawn to the select's mean,
      mean                                                          9.4 fF on a frozen driver
3     191 cells to the budget, weighted   -262.9       +17.1        kept: the unbuffered select (50 fF)
      mean without the select                                       before repair
====  ==================================  ===========  ===========  =========================================

The stage took 4 minutes (3 min 57 s from reading the start to the
filled database), of which repair took 77 s and detailed routing 26 s;
the final stage took 2 minutes and the GDS 5. Detailed routing left no
marker and no wiring fault.

The 205 cells that the ECO added are 191 cells of the ECO logic and 14
buffers of its repair, 133 of them SLVT, 53 RVT and 19 LVT:

=========================  =====
Cells                      Count
=========================  =====
inverters                  45
AND, OR, NAND, NOR         47
AO, OA, AOI, OAI           96
XOR, XNOR                  5
MAJ                        5
buffers                    4
delay buffers (HB1)        3
=========================  =====

They stand between x = 102.4 and 131.5 um and y = 16.3 and 43.6 um,
around the 32 ``highest_superseding`` flops along the die's lower edge
(``doc/eco_cells.png``, drawn by ``make eco-picture``).

4 Worst paths through the new logic
===================================

The stage reports the paths through the new nets before detailed
routing, on global routes (``eco_paths_repaired_*.rpt``). The worst
setup path at SS in ``full`` runs from ``recovery_end_seq[0]`` through
the frozen next state of ``highest_superseding[31]`` into its new select
cell, at +17.1 ps. In ``derated`` the worst is +420.8 ps. The worst hold
path at FF, +38.1 ps in every mode, runs from ``cp_head[1]`` through two
of the new cells into ``highest_superseding[1]``.

After extraction the block's worst setup path at SS in ``full`` is the
frozen next state of ``highest_superseding[31]`` through its new select
cell, at +15.4 ps in the flow's timing. That path had 48.3 ps of slack
in r09, and the select cell takes about 33 ps of it.

5 Targets
=========

The targets were set from the change before the layout run, in
``signoff/lre_eco1.toml``. Cells were bounded at twice the changed
logic of the patched synthesis, and rerouted nets at twice the 324 nets
that the change touches, since the router may take about one neighbour
along with each.

===============  ======  ======
Figure           Target  Result
===============  ======  ======
cells_added      506     205
cells_moved      0       0
cells_removed    0       0
cells_resized    none    0
nets_rerouted    648     470
===============  ======  ======

6 Sign-off
==========

The whole run with ``--record`` (``signoff run signoff/lre_eco1.toml
--record``) took 2 hours 54 minutes. It passed 28 groups, among them
frozen (ports, pins, pin order, outline, placement and clock tree
unchanged), goals, slack in every mode at SS, FF and typical, bench,
gate simulation, coverage, mutants, rtl, drc and lvs, and wrote its 25
figures to ``runs/signoff.csv``. It failed one item:

.. code-block:: text

   ERROR equiv        5 of 6 items passed, 2913 s
           error registers: 32 of 19611 registers' next states are undecided:
           u_intake.s2_crc_record[0], u_intake.s2_crc_record[10], ... and 27 more
   SIGNOFF FAIL lre_eco1 (not signed off): 28 passed; failed: equiv; not applicable:
   antenna, rebuilt, levels, faults, record

The 32 bits are the intake's CRC record, which the ECO does not touch.
The check compares the routed netlist with ``files.synth``, the
synthesis of the patched RTL, and that synthesis builds the CRC tree in
another order than r09's netlist, which the ECO keeps. Its SAT step
stops at a conflict limit on such XOR trees. A synthesis that follows
r09's choices (``synthesize -like``) left 1,872 of the tree's 3,013
nets without a twin in r09, against 1,940 of 3,104 without it, so it
would not close the gap, and was not kept. eqcheck proves the routed
netlist equal to the patched RTL's synthesis (``make
eco-eqcheck-routed``) and that equal to the patched RTL (``make
eco-eqcheck``), both EQUIVALENT, and sign-off's ``rtl`` check passed on
the routed netlist against the patched RTL. The item is listed as
``lre_eco1:equiv:registers``, a tool row of ``signoff/pending``. The
row was written while the run went on, after it had read the list, and
a run of the equivalence check alone with the row listed
(``--only equiv``) found the same 32 bits and ended with the group
OPEN. With the row, the verdict of a whole run is SIGNOFF OPEN at best,
and the release run will show it.

The walker fault is closed on this layout: the walker-age probe, forced
by the registers' netlist names, passes on the routed netlist (``make
netlist-walker-age``), and fails on r09's. ``make eco-checks`` passed on
r10 from a clean checkout in 47 minutes: clock tree insertion and skew,
the forwarded clock, rate switching, four-state reset, scan shift
through the 16 chains of r09's map, the SLVT share (7.7%), the port
rates, the XOR and XNOR arcs (37,664, no miss), the gate-level ``wrap``
run and the probe, and the hand-off views with their read-back. The
hand-off LEF is r09's byte for byte. The largest move of a Liberty arc
from r09's models is 13.7 ps (2.2%) on ``fg_rsp_valid`` in the SS
models, since the ECO logic reads the core reset synchroniser's flop,
whose output then switches 9.6 ps later; the port keeps 95.2 ps of
slack. The FF models moved by 6.2 ps at most, and the minimum periods
of the SS models grew by 11.1 ps, since the worst internal path now ends
at ``highest_superseding[31]``. The router rewired 265 nets of the
start, ten of them leaf nets of the core clock tree, with insertion and
skew unchanged to 0.1 ps.


7 Before and after
==================

The table below gives the main figures of r09 and r10, from sign-off
unless an own check is named.

=============================  ===============  ===============
Figure                         r09              r10
=============================  ===============  ===============
Setup slack, full rate at SS   +30.8 ps         +22.8 ps
Setup slack, derated at SS     +53.4 ps         +52.8 ps
Setup slack, shift at SS       +247.4 ps        +247.4 ps
Hold slack at FF, every mode   +13.2 ps         +13.2 ps
Hold slack at SS, every mode   +35.4 ps         +35.4 ps
Insertion (own check)          356.6, 353.2 ps  356.6, 353.2 ps
Skew (own check)               42.2 ps          42.2 ps
Placed cells                   98,296           98,501
Cell area                      14,605.7 um2     14,625.7 um2
Routed utilization (own)       62.40%           62.45%
Wire length                    915,142 um       917,872 um
Workload power (estimate)      279.3 mW         279.3 mW
Static drop, VDD and VSS       1.02%, 0.96%     1.02%, 0.96%
Router markers, DRC faults     0, 0             0, 0
Walker-age probe, netlist      fails            passes
=============================  ===============  ===============

Not run for this record: ``make signoff`` as one command. Its steps ran
one by one from a clean checkout of commit 09ed32e (``.ci/run``, ``make
eco-final eco-gds`` and ``make eco-checks``), and the sign-off command
on this build folder. The GDS of the clean checkout differs from this
run's only in the time stamps of its structures.

8 Release run
=============

The release run (``signoff run signoff/lre_eco1.toml --release -j 4``)
was started at the beginning of a session on commit 42fbb18, which
became release 1.1, with the row ``lre_eco1:equiv:registers`` in
``signoff/pending``. It judged the build of r09 and r10 above (routed
netlist MD5 ``e0d8f5eb...``, DEF ``5820b5f5...``) and took 2 hours 43
minutes. It passed 29 groups, record among them with all 27 figures of
``runs/signoff.csv`` matched, and failed one:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 718 s
   ERROR equiv        5 of 6 items passed, 2844 s
           error registers: 32 of 19611 registers' next states are undecided:
           u_intake.s2_crc_record[0], ... and 27 more [open: tool: ...]
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL lre_eco1 (not signed off): 29 passed; failed: equiv; not applicable:
   antenna, rebuilt, levels, faults

The 32 registers are those of the ``--record`` run, and sign-off marks
them as open on the tool row. A release allows nothing open, so the
verdict is SIGNOFF FAIL, and release 1.1 is not signed off on that item
alone. The sign-off command was the same version (1.6d) as for the
``--record`` run, so the check was tried again unchanged and decided
nothing more.

At commit 89842e5, beside the release run, ``make eco-checks`` passed
again on r10 in 18 minutes, now with the frozen flow's layout check on
the ECO's DEF (utilization 62.45%, keep-out clear of cells and of wires
below M6, pin edges and scan order held) and its case, a cell moved into
the keep-out, which the check reported.

9 Rebuild and second release run
================================

The build folder of sections 1 to 8 was gone, so r09 and r10 were built
again from a clean checkout of commit 3ac0171 with the build steps of
``make signoff`` as one make command (``make synth final
build/pnr/final.gds eco-rtl eco-synth eco-logic eco-final eco-gds``).
It took 51 minutes (3,043 s) at 4 threads a layout step, beside a
``.ci/run`` of the same commit, and gave r09's routed netlist and DEF
(MD5 ``3080a4fb...``, ``14ec5b4d...``) and r10's (``e0d8f5eb...``,
``5820b5f5...``) byte for byte.

``.ci/run`` on another clean checkout of commit 3ac0171, with an empty
home folder, passed in 42 minutes (2,513 s), beside that build, with the
same routed netlists and DEFs.

On that build, the release run (``signoff run signoff/lre_eco1.toml
--release -j 4``) was started at the beginning of a session, with the
same sign-off version (1.6d), to try the tool row
``lre_eco1:equiv:registers`` again. It took 3 hours 0 minutes (10,785 s), beside the own checks below,
and ended as the first:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 612 s
   PASS  rtl          7 of 7 items passed, 1839 s
   ERROR equiv        5 of 6 items passed, 1906 s
           error registers: 32 of 19611 registers' next states are undecided:
           u_intake.s2_crc_record[0], ... and 27 more [open: tool: ...]
   PASS  slack        72 of 72 items passed, 2582 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF FAIL lre_eco1 (not signed off): 29 passed; failed: equiv; not applicable:
   antenna, rebuilt, levels, faults

The equivalence check runs ABC's ``&fraig`` and ``&sat`` with a limit
of 50,000 conflicts on the cones of the registers (its command line in
the check's folder), and left the same 32 bits of the intake's CRC
record undecided, so the row stays, with its reason unchanged.

Beside the release run, ``make eco-checks eco-eqcheck
eco-eqcheck-routed``, the steps of ``make signoff`` after the sign-off
command, passed on this build in 58 minutes (3,493 s): every own check
and its case, the layout check (utilization 62.45%), SLVT 7.7%, 16
chains shifted, the hand-off read back with 16 of 16 arcs of each model
within 5 ps or 3%, the gate-level ``wrap`` (66 s) and walker-age probe
(38 s), and both proofs EQUIVALENT. So ``make signoff``'s three parts
ran on one build from a clean checkout, but not as one command, and the
sign-off part ran with ``--release``, which sets stricter bars than
``make signoff``'s run.

The probe's ``+limit_candidate`` case met no checkpoint limit with a
candidate in its own run on the routed netlist. Seeds 1 to 9 of
``conflicts`` with that case alone were run on the ECO's routed netlist,
and seed 3 met one, at 6199.846 ns. ``make netlist-limit-candidate``
now runs it (36 s): the candidate is taken. Its bad case, the ECO's
netlist with pin B of the new AND4 cell ``eco1_cell_91`` (the inverted
candidate) tied high, loses the candidate and fails on the probe's
error (43 s). Both are part of ``make eco-checks`` from commit 93ff9ba
on. ``make eco-checks`` at commit 424c85b, on this build with the
machine to itself, passed in 15 minutes (879 s), the limit run and its
case among its checks.
