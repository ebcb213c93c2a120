.. ------------------------------------------------------------------
.. testbench.rst: top-level testbench runs and coverage
.. ------------------------------------------------------------------

=====================================
curlew-lre top-level testbench
=====================================

1 Testbench
===========

The testbench ``lre_tb`` drives ``lre_top`` at its ports only and judges
every outcome against the interface specification. The host and media
models run on ``core_clk_out``, as the neighbours of the engine do, so a
transfer that they see is a transfer at an edge of the engine's own core
clock. It is built with Verilator (``--binary --timing``) and runs in the
simulator as well. Each run is selected by ``+test=NAME`` and ``+seed=N``,
and ``+period_ns`` sets the period of ``clk_pll_a``. A run ends with
``BENCH PASS`` when no check failed.

The source files are listed below.

===========================  ======================================================
File                         Contents
===========================  ======================================================
``lre_tb_pkg.sv``            SEC-DED and CRC-32C codes, media image, scoreboard
``lre_tb_host.sv``           foreground host model with random valid and ready
``lre_tb_media.sv``          media model with backpressure and reordered returns
``lre_tb_ahb.sv``            AHB-Lite master with pipelined transfers, on a bus of
                             its own or behind an interconnect
``lre_tb_port_check.sv``     valid and payload hold checker
``lre_tb_clock_check.sv``    phase monitor of a clock, by default ``core_clk_out``
``lre_tb.sv``                clocks, resets, engine, tests and watchdog
===========================  ======================================================

Six more files serve the project's own checks and are not part of the
sign-off testbench of the design description. The walker ECO's sign-off
configuration runs the age probe as an extra bench (section 2.7).

================================  =================================================
File                              Contents
================================  =================================================
``lre_clk_mux_tb.sv``             clock mux alone at 0.1 ps, random switching and
                                  the reversal sweep at coincident edges
``lre_netlist_rate_tb.sv``        ``lre_tb`` on the routed netlist, with phase
                                  monitors on the mux cells' outputs
``lre_netlist_clk_mux_tb.sv``     clock mux stimulus on the whole routed netlist
``lre_tb_handover_check.sv``      counts switches and reversals within a hand-over
``lre_walker_check.sv``           walker property, bound into ``lre_walker``
``lre_walker_age_check.sv``       aged superseding number probe and candidate
                                  check, bound into ``lre_walker``
================================  =================================================

2 Models and checks
===================

2.1 Host and scoreboard
-----------------------

The host model sends reads and writes with random gaps and holds each
request until it is taken. Reads use host tags that are free, and the read
return port is backpressured at random. The scoreboard keeps every write
that the port has taken. A read is judged at the edge where the port takes
it: it must return the newest write to its line taken before it, either as
logged (data and ECC as the host sent them) or as replayed home (corrected
data under fresh ECC, or under the poison code where the specification
says so). A line that was never written returns its initial media contents.
Read data must also leave the engine in media return order and equal to
what the media returned.

2.2 Media model
---------------

The media model holds every line and executes each command when it is
accepted, so commands to one line take effect in acceptance order. Reads
return after a random delay, in random, first-in or last-in order, with
random gaps on ``mem_rsp_valid``. ``mem_cmd_ready`` is random, low in
bursts of one to four cycles, low for a whole stop, or held against the
home writes of up to two lines. At a core reset the model drops its
pending reads, as a media controller reset with the engine would, and
keeps its contents.

Every accepted write is interpreted. A data beat must carry a taken host
write that is not yet logged. A header must have correct check bytes, zero
reserved fields, the next sequence number, its own slot, the data beat of
its slot and a correct CRC, and must log the writes of one line in the
order they were taken. A slot may be rewritten only once a checkpoint has
passed its record, and no record may be numbered at or beyond the saved
head plus ``LOG_SIZE``. A checkpoint may not pass a line's newest record
before that record is home, since a power failure would then lose it. A
home write must carry the replayed image of a logged record of that line,
in log order. Walker reads must use the slot of their record in the tag
and may read only committed records that are not yet home.

A power failure is a core reset at a random moment with the media kept.
The media model can also put errors into the log: one or two flipped data
or check bits in a logged beat or header, a changed marker, or a header
that reverts to its old contents (a torn record). A header is torn only
where no accepted checkpoint counts on it, since the engine may take any
accepted write as persistent.

2.3 Recovery model
------------------

At a power failure the testbench walks the media contents as the
specification defines the recovery walk, from a valid checkpoint or from
``LOG_HEAD``, and so predicts ``RECOVERY_END``, ``TAIL``, ``HEAD``,
``SAVED_HEAD``, ``STATUS.CHECKPOINT_FOUND`` and the recovery checkpoint.
It also requires that the log on the media ends exactly at the first
record that was not completely logged. Records at and beyond the end are
dropped from the scoreboard, and every line must then hold the image of
its newest surviving record.

2.4 Port checks
---------------

Every valid output is checked to stay high with a stable payload until its
transfer. While ``core_rst_n`` is low no foreground or media ready or
valid output may be high. While ``hresetn`` is low ``ahb_hreadyout`` must
be high and ``ahb_hresp`` OKAY at every ``hclk`` edge after the first, as
the AMBA 3 AHB-Lite protocol requires of a slave in reset. An unknown
value fails, and the first miss of each reset is reported.
``core_clk_out`` must show no high or low phase shorter than 416.6 ps,
except a phase that a clock mux reset or a change of ``test_mode``
touches. The AHB master checks the two-cycle ERROR response. A watchdog
ends a run that stops making progress.

The AHB master is reset with ``hresetn``. From its fall the master
drives IDLE with ``ahb_hsel`` low, and it starts no address phase until
the rise. On the bus of its own that most runs use, ``ahb_hready`` is the
slave's ``ahb_hreadyout``. The runs of section 3.3 put the slave behind
an interconnect instead, where ``ahb_hready`` is high while no data phase
is outstanding and is the slave's ``ahb_hreadyout`` while the slave owns
one, that is, while it was selected at the last edge with ``ahb_hready``
high. The interconnect is reset with ``hresetn``. There an IDLE transfer
to the slave must get a zero wait state OKAY response.

2.5 Walker property
-------------------

Two checks reach inside the design and are kept out of the port-level
testbench, so that the netlist and mutant runs, which have no walker
module, build without it. ``tb/lre_walker_check.sv`` is bound into
``lre_walker`` and asserts that every superseded lookup with a newer
entry names an entry below the tail. ``make walker-property`` runs every
run of section 3 with the check bound and prints, for each run, how often
the check was evaluated and how often the superseded record was numbered
below the wrap of the sequence numbers with the tail above it. ``make
walker-property-case`` runs one case against a copy of the intake whose
lookup results name an entry one number too new, and passes only if the
check fails there.

The counts of ``make walker-property``, run in the simulator, are given
below. The check held in every evaluation. In 49 of the 50 evaluations
across the wrap the entry was numbered above the wrap too. The
``registers`` run never evaluates the check.

==========================  ===========  ================
Run                         Evaluations  Across the wrap
==========================  ===========  ================
``workload``                3            0
``read_stream``             106          0
``random``                  452          0
``random_derated``          435          0
``hazards``                 477          0
``conflicts``               469          0
``walk_full``               352          0
``recovery``                356          0
``errors``                  12           0
``registers``               0            0
``resets``                  66           0
``rate_switch``             18           0
``wrap``                    422          50
==========================  ===========  ================

The walker's ``entry_before_tail`` compare is therefore 1 wherever it is
used, on both sides of the wrap, and the mutant that holds it at 1
survives the sign-off mutant check. The mutant was run in Verilator
against all thirteen runs at the ports. Every run passed, and every
output of ``lre_top`` was the same as the design's at every core and
``hclk`` edge. An entry is allocated before its table write, so it always
lies below the tail (the specification, section 2.2). The compare cannot
read 0 where it is used, and no port-level test can catch the mutant.

2.6 Superseding number age
--------------------------

The walker keeps the highest number that has superseded a skipped
record, and a checkpoint waits until that header is accepted
(specification, section 6.4). No run can show what happens when that
number ages, since it takes 2^31 accepted headers with no superseded
record. ``tb/lre_walker_age_check.sv`` is bound into ``lre_walker`` and,
with ``+age_superseding=K``, forces the kept number for one clock to the
value that 2^31 - K such headers leave, then releases it. The probe
runs the ``conflicts`` run with K = 256 at its 2300th header, after which
that run has no superseded record and still logs more than K plus
``LOG_SIZE`` headers. Every later change of the kept number is matched
to its cause, and a checkpoint that waits more than 4096 cycles fails.

In every run the probe also requires that a candidate newer than the
kept number replaces it, whatever the checkpoint does in the same cycle.
No run of section 3 meets a candidate at a checkpoint limit with the
kept number behind the checkpoint's head, and a run that does so owes
it to the walker's timing, so ``+limit_candidate`` makes that case
itself. It acts at the first checkpoint limit (walker state
``CP_LIMIT``) of the open engine at which the kept number's header has
been accepted, three headers beyond the checkpoint's head have been
accepted and no candidate is in flight. For that one clock the probe
forces the kept number to the saved head less one, where the last
checkpoint leaves it when no record has been superseded since, and
places a candidate (``candidate_q`` and ``candidate_entry_q``) whose
entry is the last accepted header. The forces are released before the
edge. The entry is newer than the kept number and lies at least two
past the head, so no clamp value from the head less two to the head
can stand for it, and a clamp that ignores the candidate leaves a
different number. Every
number involved has its header accepted, so the limit waits for
nothing either way. On the patched RTL the log of the probe's own run
with ``+limit_candidate`` is the same as without it, apart from the
probe's lines.

The probe prints that the limit met the candidate and, at the next
edge, that the candidate was taken. A candidate that is not taken is
reported as lost and fails the run. A run that reaches no such limit
prints ``no checkpoint limit met a candidate`` and has no verdict. In
the probe's own run the first checkpoint limit has only one header
accepted beyond its head, so the case falls at the second, at
1252.927 ns, well before the age force, and the candidate is taken at
1254.177 ns.

On a netlist the probe binds to ``tb/lre_netlist_walker.sv``, which
reads the walker's registers at the QN pins of their flops, found by
their synthesized names, and holds each forced value on those pins
until the flops have taken the next edge.
``scripts/netlist_walker_pins.py`` writes the pin list and stops with
status 2 when a register bit has no flop or more than one. ``make
netlist-limit-candidate`` runs the probe's own run with
``+limit_candidate`` alone on ``NETLIST_BENCH_NETLIST``, by default
``final.v`` of ``LAYOUT_DIR``. It passes only with ``BENCH PASS`` when
the limit met the placed candidate, the force reached the candidate's
flop and the candidate was taken, and gives status 2 when no limit met
it. ``make netlist-limit-candidate-case`` runs the same on a copy of the
netlist whose clamp term reads no candidate, and passes only when the
candidate is lost there. ``NETLIST_LIMIT_CASE`` selects the edit, which
must change exactly one line of the netlist. Both targets are part of
``make eco-checks``.

The two edits are listed below. Each ties high the clamp input that
carries the inverted ``candidate_q``, the gate-level form of the mutant
without ``!candidate_q``.

===================================================  ==============================================
Edit in ``tests/cases/``                             Netlist and cell
===================================================  ==============================================
``walker_eco_netlist_candidate_ignored.sed``         the ECO's routed netlist, pin B of the ECO's
(default)                                            AND4 cell ``eco1_cell_91``
``walker_synth_candidate_ignored.sed``               the synthesis of the patched RTL and every
                                                     layout of it, pin B of the AND2 cell
                                                     ``_127167_``
===================================================  ==============================================

The frozen walker of release 1.0.1 has no clamp, and its synthesis has
another cell under the name ``_127167_``, which the second edit excludes
by its master. On that netlist the case cannot run and stops with
status 2.

The results of one run of each on the netlists are listed below, in the
simulator, with the wall time of each run. The candidate is placed at
1252.927 ns and taken at 1254.177 ns on every netlist, as on the RTL.

=====================================  ===================  ====================================
Netlist                                Limit case           Bad case
=====================================  ===================  ====================================
routed netlist of run r10 (the ECO)    pass, 42 s           candidate lost, 48 s
synthesis of the patched RTL           pass, 28 s           candidate lost with the second edit,
                                                            23 s
new layout of the patched RTL          pass, 44 s           candidate lost with the second edit,
(release 1.2), routed netlist                               38 s
routed netlist of run r09 (frozen)     pass, 48 s           not run, no clamp
=====================================  ===================  ====================================

On the frozen design of release 1.0.1 the number falls 2^31 behind the
headers 256 headers later, the next checkpoint waits for ever, the log
fills and the host port stops, so the run fails (``make walker-age``,
in the simulator). This is an open fault of that release, listed in
``signoff/pending`` as ``lre/walker_superseding_age``, a key of the
project's own that names the configuration ``lre``, and the target
passes only while that row stands. ``make walker-age-fixed`` runs the
same probe on a copy of the walker to which
``tests/cases/walker_superseding_clamp.sed`` adds the rule of section
6.4, a kept number before the checkpoint's head is set to the number
below that head when the checkpoint is formed, and passes only with
``BENCH PASS``. With that copy the thirteen runs of section 3 give the
same log line for line as the design.

2.7 Walker ECO
--------------

The walker ECO is a patch of ``lre_walker`` that ``make eco-rtl``
applies to a copy of the RTL in ``build/eco1``, with a design
description that names the copy. The targets below run the copy in the
simulator. The results are those of one run of each.

=============================  ================================================  ===========================
Target                         Runs                                              Result
=============================  ================================================  ===========================
``make eco-bench``             the thirteen runs of section 3 on the frozen and  13 pass on both, same logs
                               on the patched RTL, logs compared once the
                               simulator's own lines are taken out
``make eco-bench-case``        a log against a copy with one changed count, and  the change is reported, the
                               against a copy whose simulator lines name the     moved lines are not
                               patched copy at other lines
``make walker-property-eco``   section 2.5 on the patched RTL                    13 pass, 12 evaluate it
``make walker-age-eco``        section 2.6 on the patched RTL                    pass
``make eco-mutants``           seven mutants of the new lines                    4 killed, 3 equivalent
=============================  ================================================  ===========================

``make walker-age-eco`` passes only with ``BENCH PASS``, the kept number
set at a checkpoint after the age force and the candidate taken at the
limit. It fails when the probe fails, whatever ``signoff/pending`` says,
and it fails when a row of ``signoff/pending`` could stand for the
probe in ``lre_eco1`` (a row of that configuration for the walker, the
bench, gate simulation, coverage, mutants or all checks) or stands
under the bare key ``walker_superseding_age``. The same probe is
an extra bench of ``signoff/lre_eco1.toml``, and the target fails when
that bench is missing or has other plusargs. The sign-off coverage check
runs it on the RTL with the probe bound. The mutant check simulates a
flattened ``lre_top`` with no walker module, where the probe binds to
nothing, so its mutants of the walker are judged by the port-level runs
alone, and the mutants of the new lines by ``make eco-mutants``.

The port check of section 2.4 now requires ``ahb_hreadyout`` high in
reset, which the AHB slave of the frozen RTL and of the walker patch
alone fails in every run. The targets that run those RTLs (``make
walker-property``, ``walker-property-case``, ``walker-age``,
``walker-age-fixed``, ``eco-bench`` and ``eco-bench-case``) therefore
run at commit c64cd3f, whose results this section and sections 2.5 and
2.6 give. The RTL copy of ``make eco-rtl`` now carries both patches of
``eco/``. On it ``make walker-property-eco`` passes all 15 runs of
``tb/runs.txt``, 12 of which evaluate the property, ``make
walker-property-case-eco`` runs the case of section 2.5 with the
faulty intake, and ``make walker-age-eco`` and ``make eco-mutants`` pass
as in the table above.

``make eco-mutants`` applies each of ``tests/cases/walker_eco_*.sed`` to
the patched walker and runs the probe and the thirteen runs on the
result. A mutant is killed when a run fails. The results are listed
below.

======================  ====================================  ============================================
Mutant                  Change                                Result
======================  ====================================  ============================================
``condition_inverted``  the clamp's condition inverted        killed by the probe, candidate check and
                                                              checkpoint wait
``candidate_dropped``   ``&& !candidate_q`` removed           killed by the probe, candidate check only
``at_or_behind``        ``< 0`` made ``<= 0``                 equivalent, every run passes
``ahead``               ``< 0`` made ``> 0``                  killed by the probe, checkpoint wait
``head``                ``cp_head - 1'b1`` made ``cp_head``   equivalent, every run passes
``head_less_two``       ``cp_head - 1'b1`` made               equivalent, every run passes
                        ``cp_head - 2'd2``
``no_assignment``       the assignment removed                killed by the probe, checkpoint wait
======================  ====================================  ============================================

No mutant fails a run of section 3, since none of those runs meets an
aged number or a candidate at a limit with the kept number behind the
head. The probe's candidate check kills ``condition_inverted`` and
``candidate_dropped`` at the candidate that ``+limit_candidate`` places,
at 1254.177 ns, and without that plusarg the probe passes with
``candidate_dropped``.

The three equivalent mutants leave the kept number at a value from the
head less two to the head, where the design leaves the head less one.
The checkpoint that makes the change has already taken its limit. The
next checkpoint is formed only after the head has passed the saved head,
which is by then this checkpoint's head, and the head never passes the
commit count, so every one of these values is accepted and ends that
checkpoint's wait in its first cycle. Every record below the head has
retired, and its candidate has arrived, by the limit, so a later
candidate is for a record at or after the head and names a newer one.
It raises any of these values to the same number. With no candidate at
the next limit, every one of them lies behind the next head and is set
to that head less one. The two walkers then hold the same state, and no
output differs.

3 Runs
======

The thirteen runs and what each covers are listed below. The sign-off
command takes at most twelve runs in the bench description of the
design, which lists the first twelve. ``wrap`` is a second bench of the
same top in the sign-off configuration, which the coverage and mutant
checks run in Verilator (every run must pass there with no mutant on)
but the bench and netlist checks do not, and which a release run does
not count. ``make walker-property`` runs it in the simulator with the
walker property bound, and fails unless it ends in ``BENCH PASS``. Two
more runs check the AHB slave around the fabric reset (section 3.3).
They stand in ``tb/runs.txt`` beside the thirteen and are extra benches
of the configuration ``lre_respin``, like ``wrap``.

=====================================  ==================================================================
Run                                    Coverage
=====================================  ==================================================================
``+test=workload +seed=1``             sustained full-rate load with the media always ready and a replay
                                       backlog; prints ``FIGURE media_beats_per_cycle`` over a window
                                       of 6000 cycles, at least 0.98
``+test=read_stream +seed=1``          beats per cycle at each data port in a read stream, at least 0.98;
                                       intake-to-command latency at most 7 cycles and read return at
                                       most 2 cycles in every slice; table reads of both ways of a set
                                       in every slice with the walk stopped, which must find the log
                                       copy; a stopped read return port
``+test=random +seed=1``               random mixed traffic with backpressure on every port, reordered
                                       media returns, pace changed in traffic, host data with a
                                       correctable error
``+test=random_derated +seed=2``       the same at the derated core clock
``+test=hazards +seed=3``              three lines on one set in consecutive cycles, bursts on both
                                       ways of one set with the walk running, back-to-back requests
                                       over three sets of one slice, reads between a replay's
                                       log read and its home write, a host write in each cycle around a
                                       replay clear in way 0 and in way 1, walker returns in both
                                       orders, three table writes in a row in every slice with a
                                       lookup of the second one cycle behind the third, TC-P1, TC-P2
``+test=conflicts +seed=4``            a waiting write with writes to a line that holds an entry behind
                                       it, a full conflict queue, order on one set, waiting requests
                                       on eight sets of one slice at once, a read of a waiting write's
                                       line behind walker lookups of its set, exactly one no-op for a
                                       write that waits across a clear without effect (set 0 of slice
                                       0 included), conflict-heavy traffic, eight waiting requests of
                                       every slice that fill its blocked list with a read of the last
                                       one's line behind it and then a write to each of its 128 sets,
                                       which must leave no no-op record, TC-P3, TC-P4, TC-P5
``+test=walk_full +seed=5``            full walk queue with pace 0, replay share of the media port, pace
                                       accumulator rates, log wrap of the smallest log and the checkpoint
``+test=recovery +seed=6``             recovery over torn, stale and single-bit-error records, host data
                                       with a correctable error, a missing checkpoint, a checkpoint line
                                       with a correct CRC under the record marker (the walk starts at
                                       ``LOG_HEAD``), an uncorrectable header word and the renumbering
                                       after it, a second power failure after a discarded record,
                                       TC-M1, TC-M2, TC-M3
``+test=errors +seed=7``               CRC, marker and ECC errors in normal operation, counters, error
                                       address and number, interrupts, write-one-to-clear and
                                       write-to-zero, traffic after a poisoned record
``+test=registers +seed=8``            every register, read-only and unlisted offsets, ERROR on sizes
                                       other than 32 bits, pipelined transfers, access in core reset,
                                       ``STATUS`` during a recovery walk, configuration locked while
                                       open, ``LOG_SIZE`` out of range
``+test=resets +seed=9``               each reset alone in mid-traffic with a request and a register
                                       access in the first cycle after it, resets together, the minimum
                                       length at both rates, and each reset in each cycle of a
                                       register write
``+test=rate_switch +seed=10``         ``rate_sel`` switched at random phases both ways with the engine
                                       drained, reversals during a hand-over, requests and a register
                                       read across each switch, the scan clock on the core in test mode
``+test=wrap +seed=13``                the 32-bit wrap of the sequence numbers, each part on a fresh log
                                       with no checkpoint and its first record placed below the wrap:
                                       mixed traffic with conflicts, lines rewritten across the wrap,
                                       the walk queue full from below to above it with pace 0, the walk
                                       across it against a backlog with checkpoints on both sides,
                                       ``HEAD``, ``TAIL`` and ``SAVED_HEAD`` read in traffic,
                                       ``CRC_ERR_SEQ`` after CRC errors at ``FFFFFFFD`` and
                                       ``00000002``, TC-P1, TC-P2, TC-P3, TC-P5, TC-M2 and TC-M3 across
                                       the wrap, a power failure with the saved head below the wrap
                                       and a torn record above it, and TC-M1 renumbering across it
=====================================  ==================================================================

Every run starts from random clock phases, a random ``rate_sel`` and
random scan inputs during the power-on resets, with a read and a write
offered before the foreground opens. Lines that share their low eleven
address bits share a slice and a set at either slice count, so the tests
that need a conflict write three such lines.

3.1 Directed cases
------------------

The test cases of the protocol models, TC-M1 to TC-P5, run inside the
runs listed in the table below, which gives what each checks beyond the
scoreboard. In ``wrap`` each case runs on a fresh log whose first record
is placed just below the wrap, so that the wrap falls within the case,
and TC-P1 takes a log for each write offset. A directed case places its
requests at chosen edges with the media always ready, and fails when a
request is not taken at exactly its planned edge. Where a case needs B
to meet a conflict, a third line C of the same set is written first and
holds the set's other way.

=======  =====================================  ==============================================================
Case     Runs                                   Checks
=======  =====================================  ==============================================================
TC-M1    ``+test=recovery``, ``+test=wrap``     ``RECOVERY_END`` and ``TAIL`` at the uncorrectable header, no
                                                record after it survives, the rewrite of A is found by the next
                                                recovery
TC-M2    ``+test=recovery``, ``+test=wrap``     ``HEAD`` is 64 past the start while the header of B=v waits
                                                at the stopped port, no checkpoint before that header, the
                                                checkpoint holds that head, a read of B after recovery returns v
TC-M3    ``+test=recovery``, ``+test=wrap``     one no-op record for B, B logged after the home write of A, a
                                                no-op for the write of A behind B; after a power failure at
                                                B's no-op header, ``RECOVERY_END`` past the no-op record
TC-P1    ``+test=hazards``, ``+test=wrap``      a host write planned in each cycle from -12 to +12 around the
                                                accepted home write (-12 to +6 in ``wrap``), reads after it
TC-P2    ``+test=hazards``, ``+test=wrap``      one no-op record for B one edge behind A, a read one edge
                                                behind a write served from the log, a rewrite of A at each of
                                                the 12 edges after the header of u
TC-P3    ``+test=conflicts``, ``+test=wrap``    one no-op record for B, the read of B at each edge from 4 to 10
                                                returns y
TC-P4    ``+test=conflicts``                    at most eight requests taken with the media stopped and
                                                ``fg_req_ready`` low, order kept on the index
TC-P5    ``+test=conflicts``, ``+test=wrap``    the home write of A accepted at each edge from -6 to +6 around
                                                B, with the home write of C held, ``CONFLICT_WAITING`` clears
                                                within 400 ns, and the sweep reaches both outcomes
=======  =====================================  ==============================================================

3.2 Sequence number wrap
------------------------

Five runs open a fresh log with ``LOG_HEAD`` just below 2^32. The opening
walk ends at ``LOG_HEAD`` and renumbers to ``LOG_HEAD`` plus ``LOG_SIZE``,
and only that step crosses the wrap. ``RECOVERY_END`` is read below the
wrap, while the recovery checkpoint, ``SAVED_HEAD``, ``HEAD``, ``TAIL`` and
every record of the run lie above it. The table below gives the figures
of the Verilator runs with the seeds of section 3.

==================  ================  ============  ============
Run                 ``RECOVERY_END``  ``LOG_SIZE``  First record
==================  ================  ============  ============
``workload``        ``FFFFF0AA``      4096          ``000000AA``
``random``          ``FFFFFF99``      512           ``00000199``
``random_derated``  ``FFFFFFEE``      1024          ``000003EE``
``walk_full``       ``FFFFFE90``      1024          ``00000290``
``recovery``        ``FFFFFFFF``      512           ``000001FF``
==================  ================  ============  ============

The second log of ``walk_full`` starts at ``8000019F``, just past 2^31,
and the other runs start far from the wrap. Only ``wrap`` numbers records
on both sides of it. Each of its parts opens a fresh log with
``LOG_HEAD`` set ``LOG_SIZE`` below the planned first record. The parts
are listed below with the numbers of the Verilator run.

=============================  ============  ==================================================
Part                           ``LOG_SIZE``  Numbers reached
=============================  ============  ==================================================
traffic, walk queue full,      1024          records ``FFFFFDB8`` to ``00000237``, the walk queue
walk across the wrap                         full with ``FFFFFE97`` to ``00000096`` and the
                                             saved head at ``FFFFFE78``, 7 checkpoints below
                                             the wrap and 8 above, 17 register reads with
                                             ``HEAD`` below and ``TAIL`` above the wrap
CRC errors                     512           ``CRC_ERR_SEQ`` reads ``FFFFFFFD``, then
                                             ``00000002``
TC-P1, one log per offset      512           the replayed record at ``FFFFFFFF``, the write
                                             around its clear at ``00000000``, taken 6 cycles
                                             before to 12 cycles after the home write
TC-P2, TC-P3, TC-P5, TC-M3     512           first records ``FFFFFFFD``, ``FFFFFFF2``,
                                             ``FFFFFFE2`` and ``FFFFFFFC``, and after the power
                                             failure of TC-M3 a recovery from the saved head
                                             ``FFFFFFFC`` to the end ``00000001``
TC-M2                          512           the restart renumbers to ``FFFFFFE0``, and the
                                             checkpoint at ``00000020`` passes the skipped
                                             records below the wrap
power failure                  512           saved head ``FFFFFF88``, record ``00000020`` torn
                                             and ``RECOVERY_END`` there, single-bit errors in
                                             10 records below the wrap and 2 above
TC-M1                          512           ``RECOVERY_END`` ``FFFFFFF9`` at the uncorrectable
                                             header and ``TAIL`` ``000001F9``
=============================  ============  ==================================================

3.3 Fabric reset
----------------

The AMBA 3 AHB-Lite protocol lets a master start a transfer in the first
cycle after ``hresetn`` rises, and the slave cannot refuse an address
phase. Edge 1 is the first ``hclk`` rising edge after the rise. The
fabric reset synchronizer releases at edge 2, or at edge 3 when the rise
falls in its setup window, so an address phase at edges 1 to 3 can meet
the slave before, at and after its release. The three runs put the
slave behind the interconnect of section 2.4.

===================================  ==========================================================
Run                                  Coverage
===================================  ==========================================================
``+test=fabric_release +seed=14``    the first transfers after ``hresetn``: every sequence of
                                     the table below at each release and edge, 48 resets of
                                     40 ns, then the engine opens
``+test=fabric_reset +seed=15``      ``ahb_hreadyout`` and ``ahb_hresp`` throughout ``hresetn``
                                     with the engine open: six resets with no transfer to the
                                     slave, four in a wait state of a word read or write, two
                                     in the first cycle of an ERROR response
``+test=fabric_reassert +seed=16``   a write taken at edge 2 and cut by a new ``hresetn``
                                     before edge 3, 4 or 5: 36 cases with the engine open
===================================  ==========================================================

In ``fabric_release`` the master is idle when ``hresetn`` falls, and the
first address phase of a sequence is taken at edge 1, 2 or 3. The edges
before it carry IDLE, with ``ahb_hsel`` high in half the cases. The rise
falls in four places:

- on an ``hclk`` rising edge, which the synchronizer takes, so it
  releases at edge 1;
- at a random phase, and 50 ps before edge 1, where it releases at edge 2;
- 10 ps after edge 1 at the slave, with the master out of reset 50 ps
  before that edge, where it releases at edge 3. This stands for a rise
  in the synchronizer's setup window that it resolves low.

The four sequences are pipelined, and are listed below.

==================  ============================================  =================================================
Sequence            Transfers                                     Required outcome
==================  ============================================  =================================================
write first         write ``PACE``, read ``PACE``, read ``ID``    each served or answered ERROR
read first          read ``ID``, read ``PACE``, write ``PACE``,   each served or answered ERROR
                    read ``PACE``
wrong size          write ``PACE`` with size 0 or 1, read         ERROR for the first two, and ``PACE`` unchanged
                    ``PACE`` with size 3 to 7, read ``PACE``
core in reset       write ``PACE``, read ``ID``, with             ERROR for both, and ``PACE`` 0 after the core
                    ``core_rst_n`` low with ``hresetn`` and       reset
                    until the sequence ends
==================  ============================================  =================================================

A write that is served must take effect, and one answered ERROR must
have none, which a read of ``PACE`` after the sequence checks. A read
that is served must return the register, ``PACE`` as the transfers
before it left it. ``PACE`` is read before each reset, so a read that
returns that last value instead is reported as such.

In ``fabric_reset``, ``ahb_hreadyout`` must be 1 and ``ahb_hresp`` 0 from
50 ps after the fall of ``hresetn`` to its rise, checked at every ``hclk``
edge and at every change of either output. A transfer in progress must
end abandoned, and ``PACE`` must then hold its old value or, after a
write, the written one. Each reset is followed by a read of ``PACE``,
whose address phase falls in the first cycles after the release.

In ``fabric_reassert`` a single write of a new value to ``PACE`` or
``IRQ_ENABLE`` has its address phase taken at edge 2, with the release
at edge 2 or at edge 3 as in ``fabric_release``. ``hresetn`` falls again
before edge 3, 4 or 5, at 0.25 ns before the edge, 0.2 ns after the edge
before it or at a random point between, and stays low for 40 ns. The
master is idle in that reset and drives a new random ``ahb_hwdata`` at
the fall and 0.1 ns after every ``hclk`` edge, never the old or the
written value. The write must end abandoned, and 20 cycles after the
release the register must read its old value or the written one, and the
other register its old value. ``ahb_hreadyout`` may be low, or
``ahb_hresp`` high, at two ``hclk`` edges of the new reset at most.
Each register, edge, release and offset gives one case.

``make fabric-release`` runs the three in the simulator on the RTL copy
that ``make eco-rtl`` writes, and passes only with ``BENCH PASS`` from
each. ``make fabric-window-case`` runs ``fabric_reassert`` on release
1.3's RTL, the frozen RTL with the first two patches, and passes only if
it fails with a register that reads neither value.
``make fabric-release-case`` runs them on release 1.2's RTL, the frozen
RTL with the walker patch alone, and passes only if each fails with its
own message: a write answered OKAY without effect or a read that returns
the value read before the reset, and ``ahb_hreadyout`` 0 while
``hresetn`` is low. ``make netlist-fabric-release`` runs the three on a
routed netlist with the cell models of the four-state reset check, and
``make netlist-fabric-release-case`` the first two on r09's routed
netlist, whose slave is the frozen one, where each must fail with the
same message. ``make netlist-fabric-window-case`` runs
``fabric_reassert`` on a routed netlist of release 1.3 given by
``NETLIST_WINDOW_CASE``, which no target of this tree builds.
``make walker-property`` runs the three with the walker property bound,
which they never evaluate. None of them runs with the age probe or the
walker mutants.

The results of one run of each in the simulator are listed below.

====================  =============  ============================================  ==================================
Run                   Simulated      Block's current RTL                           Earlier release
====================  =============  ============================================  ==================================
``fabric_release``    5.74 us        ``BENCH PASS``, every first transfer served   1.2: a read of ``PACE`` at edge 1
                                     or answered ERROR as required                 answered OKAY with the value read
                                                                                   before the reset
``fabric_reset``      1.45 us        ``BENCH PASS``                                1.2: ``ahb_hreadyout`` 0 from the
                                                                                   fall of ``hresetn``
``fabric_reassert``   8.36 us        ``BENCH PASS``; before edge 3 every case      1.3: every case before edge 3
                                     keeps the old value, before edge 4 six keep   takes the ``ahb_hwdata`` of the
                                     it and six take the written one, before       new reset (first: ``PACE`` reads
                                     edge 5 all twelve take the written one; at    0x333B, old 0x48E6, written
                                     most two busy edges                           0x603E)
====================  =============  ============================================  ==================================

4 Debug options
===============

Two plusargs print more and change nothing else. ``+ahb_trace`` prints
every AHB data phase, and ``+trace_line=HEX`` prints every media command
to one home line and every log header that names it.
