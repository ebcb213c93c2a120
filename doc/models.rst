.. ------------------------------------------------------------------
.. models.rst: Murphi models of the replay and ordering rules
.. ------------------------------------------------------------------

=====================================
curlew-lre protocol models
=====================================

1 Design
========

The replay and ordering rules of the engine are checked in two Murphi
models at the smallest size at which requests collide. Two lines, A and
B, share one slice index with different tags, so every host write can
meet a hash conflict, and every lookup can meet a table write of the
other line or of its own. The message model treats each slice decision
as one step and follows the messages between the intake, the slice, the
walker and the media, across power failures. The pipeline model follows
one slice cycle by cycle from the lookup to the clear. Both are in
``model/murphi`` and are checked with Rumur, with the verifier compiled
at ``-O2 -mcx16`` and run on four threads. ``make model`` runs them
outside CI, and fails on any error, on a run over five minutes and on a
missing tool.

The engine is built with two ways a set. The models hold one way, which
is the smallest table in which writes collide: with two ways the third
line of a set meets the conflict that the second line meets here, and the
tracker, bypass, clear and conflict-queue rules act on each way alike.
A test that is written from these models' traces needs a third line on
the set to reach the same conflict.

Idle fields are undefined in both models, so that states differ only in
what is live. A message or result that arrives in a state that does not
expect it is an error.

2 Message model
===============

2.1 Scope
---------

The message model (``lre_messages.m``) holds the table entry of the
shared index, the conflict queue, the walk queue, the walker with its
window of records in flight, the checkpoint, and the media. The media
port has two ordered command streams, the host stream in decision order
and the replay stream, and the arbiter may take either at any step.
Writes take effect at their handshake and reads capture data there, which
gives the per-line order of the port. Returns come back in any order.

The model covers host writes and reads, no-op records at a conflict or
blocked index, retries from the conflict queue, replay lookups, log reads,
home writes in log order, replay clears after the home write is accepted,
the checkpoint of the head with the wait for the highest superseding
header, power failures at any step, the recovery walk, and the renumbering
of the tail at the end of recovery. A power failure may also leave one
log header uncorrectable, which makes a recovery end early with complete
records behind it.

Sequence numbers wrap, and every compare of two numbers is the modular
one of the log replay engine specification, section 2.2. This covers
the log room below saved head plus ``LOG_SIZE``, the walker's window,
the newer-than test of the superseding maximum, the checkpoint's wait,
the expected number of the recovery walk and the renumbered tail
``e + LOG_SIZE``. The fresh log starts at ``LOG_HEAD`` = 5, so the first
records already lie on both sides of the wrap.

2.2 Size
--------

The table below gives the sizes of the model. The run ``messages_laps``
takes six host writes.

====================================  ===========  ==============
Parameter                             Model        Design
====================================  ===========  ==============
lines on the shared index             2            2^23 per index
``LOG_SIZE`` (records)                2            512 to 2^20
host writes in a run                  4            unbounded
host reads outstanding                1            256
power failures in a run               3            unbounded
uncorrectable log headers in a run    1            unbounded
walker records in flight              2            128
conflict queue                        3            8
sequence number width                 3 bits       32 bits
====================================  ===========  ==============

2.3 Sequence number width
-------------------------

A modular compare is exact only while the two numbers lie less than half
the number space apart. Every number that the model compares lies between
one below the saved head and the saved head plus ``LOG_SIZE``. The tail
is at most ``LOG_SIZE`` ahead of the saved head, the walker's window lies
inside the log's, the superseding number and the checkpoint's wait lie
between one below the head and the tail (section 5.3), and a recovery
ends at most ``LOG_SIZE`` past the checkpoint it started from. The window
is therefore four numbers wide and no two numbers in it are more than
three apart.

At two bits, half the space is two numbers, and a tail that is
``LOG_SIZE`` ahead of the saved head already reads as behind it. At three
bits, half the space is four, above every distance in the window, so
three bits is the narrowest width at which every compare is exact. The
design's window (``LOG_SIZE`` of at most 2^20 and the 512-entry walk
queue) lies far below 2^31 in the same way.

A stale record comes round to its slot's expected number again after
``2^width / LOG_SIZE`` recoveries in which its slot is not written, the
limit stated in the log replay engine specification, section 2.3. That is
four recoveries in the model, so a run takes at most three power
failures. With four, the model takes such a record and reports
"recovery took a record that an earlier recovery discarded".

2.4 Checks
----------

The message model checks the following.

- A host read returns the value of the newest host write to its line that
  was taken before it, from the log or from home.
- At the end of every recovery without a media error, each line holds the
  newest write whose header the media accepted.
- No recovery takes a record that was on the media when an earlier
  recovery's checkpoint was accepted, since the renumbered tail makes
  every such record stale.
- A replay lookup never finds the entry of another line or an entry
  older than its record, and the normal walk never reads a record that
  fails its checks.
- Log headers reach the media in record order.
- From every state the engine can drain, with no request waiting and the
  head at the tail (a Rumur liveness property). The main run can reach
  this through a power failure, so a second run without power failures
  checks progress alone.

Covers, which fail the run when no state reaches them, show that the
wrap is exercised: records live on both sides of the wrap, a recovery
walk takes a record across it, and the saved head comes round to its
first value again ``LAPS`` times (once in ``messages``, twice in
``messages_laps``, once without power failures in ``messages_progress``).

2.5 Left out
------------

The model leaves out the pipeline timing, which the pipeline model
covers, and the limits of the egress and return buffers beyond the
stream depth of four. The header and data lines of a record are read
with one command. Lines on other indices, the line buffer's slot reuse,
SEC-DED and CRC arithmetic, poison and the register port are not
modelled. Durability is not checked in a recovery that met a media error,
since the log then legitimately ends early.

The host writes are bounded, so the numbers wrap a limited number of
times. Runs with the drain check cover one lap of the saved head, and
``messages_laps`` covers two laps without it, because the drain proof at
six writes runs past five minutes. A third lap, and a lap with more than
three power failures (section 2.3), are not checked. The model's window
is two records, so distances that only a larger log or walk queue
produces are not reached.

3 Pipeline model
================

3.1 Scope
---------

The pipeline model (``lre_slice_pipe.m``) advances one clock edge per
step. Its state is the S0 to S4 registers, the macro word of the shared
index, the four-entry tracker, the blocked list, the conflict queue with
``fg_req_ready``, the walk queue and the walker. The timing is that of
the specification.

- A request taken at edge 0 enters S2 at edge 2. The walker enters S2
  only in a cycle in which S1 holds no foreground lookup.
- The macro read at the end of S2 returns the word that landed before
  that edge.
- A decision is registered at edge 4 and enters the tracker then. Its
  write is made at edge 5, lands in the cycle from edge 5 to edge 6, and
  the entry leaves the tracker at edge 6.
- The S2 tracker compare and blocked-list compare see the tables of the
  S2 cycle. The S3 decision takes the S4 register of the lookup just
  ahead first, then the newest tracker match, then the macro word, and
  also checks whether the lookup just ahead went to the conflict queue.
- The blocked list takes a request's index at its decision edge and
  drops it when the request's retry is decided.
- The decision reaches the conflict queue, the walk queue and the walker
  at edge 5. An effective clear marks the waiting requests at that edge.
- ``fg_req_ready`` is a register, loaded at each edge from the number of
  requests that wait after that edge.

The walker's commit, take and home-write acceptance are free events, one
per edge, in log order, and its lookups and clears are offered in any
free cycle. The model therefore covers every media latency and every
pace.

3.2 Size
--------

The table below gives the sizes of the pipeline model.

====================================  ==============  ==============
Parameter                             Model           Design
====================================  ==============  ==============
lines on the shared index             2               2^23 per index
host requests in a run                7               unbounded
host writes in a run                  3               unbounded
tracker entries                       4               4
walker records in flight              2               128
conflict queue entries                6               8
waiting requests that stop the port   1               3 (section 5.1)
====================================  ==============  ==============

The model's conflict queue keeps the reserve of six entries that section
5.1 requires, with the stop level cut to one waiting request, since the
reserve is what the model checks.

3.3 Checks
----------

Every check is made at the decision edge against reference values that
follow the host's order.

- A write is accepted only when no other line holds a live entry, and a
  conflict only when one does.
- A read hit names the newest record of its line and that record carries
  the newest write taken before the read. A read miss happens only when
  the line has no unreplayed record, and home then holds that write.
- A replay lookup finds current exactly the newest record of its line,
  and a replay clear takes effect exactly when its record is the newest.
- Host requests to the index are decided in the order in which they were
  taken.
- The tracker never needs a fifth entry, and the conflict queue never
  overflows.
- From every state the slice can drain (liveness, run with five requests
  because the proof is slow at seven).

3.4 Left out
------------

The pipeline model has one slice and one index, so the crossbar and
requests to other indices are not modelled. Log contents, the media port
and recovery are left to the message model, and the walker's media
traffic is reduced to the acceptance of its home write. The pace and the
rule that the walker runs at full speed while a write waits are free
events, so the model does not check throughput or starvation of the
walker by a stream of foreground lookups to one slice.

4 Runs
======

``make model`` builds and runs the models below one after another, on
four threads with a limit of 300 s for each. A copy with one switch or
size changed must fail with the named message, so every kind of check is
seen to fail once. The figures are from the verifier in one run of
``make model`` and leave out the compile time, which adds about 10 s per
run.

=============================  ==========================================  ===================  ==========  ======
Run                            Change                                      Result               States      Time
=============================  ==========================================  ===================  ==========  ======
messages                       none                                        pass                 3,896,098   46 s
messages_laps                  six writes, two laps, no drain check        pass                 24,208,522  139 s
messages_progress              no power failure, six writes                pass                 707,496     8 s
messages_no_renumber           tail set to ``e`` after recovery            discarded record     1,751,890   10 s
                                                                           taken
messages_no_checkpoint_wait    checkpoint does not wait for header ``m``   accepted write lost  630,609     3 s
messages_no_noop               conflict leaves a hole, no power failure,   liveness violated    54,078      1 s
                               no lap cover
messages_stale_limit           superseding number not raised at the        deadlock             89,240      0 s
                               checkpoint, no power failure
messages_plain_superseding     plain compare for the superseding maximum   accepted write lost  3,838,114   21 s
slice_pipe                     none                                        pass                 1,917,540   54 s
slice_pipe_progress            five requests, liveness                     pass                 396,622     83 s
slice_pipe_no_bypass_clear     no S3 bypass, writes to A only              clear erased a       1,105       0 s
                                                                           newer write
slice_pipe_no_bypass_write     no S3 bypass, four requests                 write over a live    37,449      1 s
                                                                           entry
slice_pipe_list_at_push        blocked list loaded at edge 5, four         read of stale home   37,933      1 s
                               requests
slice_pipe_reserve_four        conflict queue reserve of four              queue overflow       944,741     23 s
=============================  ==========================================  ===================  ==========  ======

The copy without no-op records cannot complete a lap, because the first
hole stops the walk, so its lap cover is set to zero laps.

5 Findings and decisions
========================

5.1 Conflict queue reserve
--------------------------

The pipeline model found the conflict queue overflowing with the reserve
of four entries given in the log replay engine specification, section
4.3. A request needs a queue entry at edge 5, so when
``fg_req_ready`` is registered from the count after each edge, five
requests in S0 to S4 and the one taken at the edge at which the register
falls can all still reach the queue. In the design's numbers, three
requests wait, ``fg_req_ready`` stays high, and six back-to-back requests
to the blocked index follow, which makes nine entries in a queue of
eight. The shortest trace is: write A at edge 0, committed and looked up
by the walker, then write B (conflict), read A, write B, read B, read A
and read A at six consecutive edges, while the clear of A has not yet been
decided. The model holds with a reserve of six, that is, with
``fg_req_ready`` low while three requests wait. A ready register loaded
from the count before the edge would need a reserve of seven.

The design takes neither reserve. It counts every undecided request
against the eight slots and also stops while four requests wait, as the
log replay engine specification states in section 4.3, so the queue
cannot overflow whatever the decisions turn out to be. The pipeline
model's fixed reserve is an abstraction of that rule.

5.2 Decisions taken in the models
---------------------------------

The specification leaves the points below open, and the models take
them as follows. Each is needed for the checks to pass.

- The foreground lookup owns S1, and the walker takes a slice only in a
  cycle in which S1 holds no foreground lookup.
- The blocked list takes a request's index at the decision edge (edge 4),
  not at the queue push. Loaded at edge 5, it lets a request two cycles
  behind a conflicting write pass it, and a read then misses and returns
  stale home data.
- The effective-clear notice reaches the conflict queue at edge 5, the
  same edge at which a conflict decided one cycle earlier enters it. A
  request therefore sees every clear decided after its own decision, and
  "since it entered" is counted from the decision.
- A retried request that is blocked again by an older waiting request
  stays in place and forgets any clear it had seen.
- ``fg_req_ready`` is loaded from the number of requests that wait after
  the edge (section 5.1).
- A command accepted by the media port is persistent, and commands to
  one line execute in acceptance order.
- At each checkpoint the highest superseding number is raised to the
  number before the head when it is older, after the checkpoint has taken
  it as its limit (section 5.3).

5.3 Superseding number across the wrap
--------------------------------------

The message model found a deadlock at the wrap of the sequence numbers.
The highest superseding number ``m`` is set to ``e + LOG_SIZE - 1`` at the
end of a recovery and is raised only when a skipped record's entry is
newer than it. When more than half the number space passes without such
a skip, ``m`` reads as newer than every header, so the checkpoint waits
for ever for header ``m``. The tail then stops at saved head plus
``LOG_SIZE``, and ``fg_req_ready`` stays low until the next core reset. A
later skip cannot raise ``m`` again, because its entry also reads as
older than ``m``.

In the model this takes four records. The shortest trace, from
``messages_stale_limit``, is:

1. The recovery on the fresh log ends at 5, so the tail, head and saved
   head are 7 and ``m`` is 6.
2. Write B takes record 7. Write A meets the conflict and leaves no-op
   record 0, and a read of A waits behind it as blocked.
3. Record 7 is replayed and its clear is effective, so the head moves to
   0. A checkpoint of head 0 waits for header 6, the headers up to 0 are
   accepted, and the checkpoint is accepted with saved head 0.
4. The retry of A takes record 1, and its header is accepted, so the next
   number to commit is 2. A checkpoint of head 1 waits for header 6, and
   2 is four numbers past 6, which reads as older.
5. Record 1 is replayed and the head moves to 2. The tail is at saved
   head plus ``LOG_SIZE``, so the read of A can never be retried.

In the design the same state is reached once 2^31 records follow a
recovery, or the last skip that raised ``m``, with no replay lookup
finding a superseded record. A stream of writes to lines that are not
written again before they are replayed does this. The rule that follows
is now part of the log replay engine specification, section 6.4, but
the walker of release 1.0.1 keeps ``m`` unchanged from one checkpoint to
the next, so that design meets this deadlock. It is an open fault of that
release, listed in ``signoff/pending`` as ``lre/walker_superseding_age``,
and the walker ECO fixes it.

The model follows the walker ECO. A checkpoint of head ``h`` takes ``m``
as its limit as it stands, and then sets ``m`` to ``h - 1`` when ``m`` is
older than ``h``, that is when ``m - h`` taken as a signed number is
negative. A number below the head is already accepted, so this never
delays a checkpoint, and it keeps ``m`` between one below the saved head
and the tail (section 2.3), so the limit that a later checkpoint takes
has not aged. The walker skips the change in a cycle in which a
candidate arrives, and the candidate then raises ``m``. The model has no
cycles, and a lookup that raises ``m`` is a rule of its own, which the
verifier takes both before and after the checkpoint. Every run passes
with this rule.

6 Test cases
============

Each counterexample and each decision above is a test case for the
top-level testbench. Lines A, B and C have equal address bits [10:0] and
different tags, and are not log lines. Where B must meet a conflict, C
is written first and holds the set's other way, which the one-way models
leave out (section 1). "Edge n" counts from the edge at which the first
request of the case is taken. A case passes when every read returns the
data of the newest write to its line taken before it, no beat is lost or
duplicated at the ports, and the home lines hold the expected data once
the walk is drained. The last column names the testbench run that
covers the case.

.. list-table::
   :header-rows: 1
   :widths: 11 42 35 12

   * - Case
     - Input sequence at the ports
     - Expected outcome
     - Run
   * - TC-M1 recovery renumbering
     - ``CTRL.START`` on an empty log. Write A=x, then B=y, and accept
       their log writes. Assert ``core_rst_n``, then turn word 1 of the
       header line of A's record into an uncorrectable word in the media
       model. ``CTRL.START``. Write A=z and accept its log writes. Assert
       ``core_rst_n`` again and ``CTRL.START``.
     - The first recovery ends at A's record with ``RECOVERY_END`` equal
       to its number and ``TAIL`` equal to that number plus
       ``LOG_SIZE``. The second recovery writes A=z home, ends at the
       next record and does not write B=y home.
     - ``recovery``
   * - TC-M2 checkpoint waits for the superseding header
     - Just after a recovery, with ``PACE`` at 0, write G 63 times and
       then B=u, and wait for their header handshakes. Hold
       ``mem_cmd_ready`` low, write G and B=v, and set ``PACE`` to 65535.
       Read ``HEAD``, then let ``mem_cmd_ready`` go with low phases of one
       to four cycles. Assert ``core_rst_n`` in the cycle after the
       checkpoint handshake, then ``CTRL.START``.
     - Every record up to u is skipped with no media traffic, so
       ``HEAD`` reads 64 past the start while B=v's header waits at the
       port. No checkpoint handshake comes before the header handshake of
       B=v, and the checkpoint holds that head. After recovery a read of
       B returns v.
     - ``recovery``
   * - TC-M3 no-op record at a conflict
     - Write C and wait for its log writes. Write A=x at edge 0, C at
       edge 4, B=y at edge 8, A=w at edge 9, read B at edge 10. Let the
       walk drain. Repeat with ``core_rst_n`` after B's first no-op header
       handshake, then ``CTRL.START``.
     - B=y is logged once under a new number, after the home write of x,
       whose clear is the set's first effective one. A=w meets the
       blocked index and leaves a no-op. The read returns y. Home ends
       A=w, B=y and C. Recovery passes over the no-op record and ends at
       the first unwritten record.
     - ``recovery``
   * - TC-M4 superseding number across the wrap
     - ``CTRL.START`` on an empty log. With ``PACE`` at 65535, write
       2^31 + ``LOG_SIZE`` records to distinct lines, each written once,
       so that no replay lookup finds a superseded record. Then write A
       and read A.
     - ``HEAD`` and the checkpoint's saved head keep moving past 2^31
       records after the recovery, ``fg_req_ready`` returns high, and the
       read of A returns the written data.
     - not run at the ports; ``make walker-age`` forces the aged number
       in the ``conflicts`` run and fails on the design
   * - TC-P1 clear one cycle behind a write
     - Write A=x and let the walker replay it, holding ``mem_cmd_ready``
       low while its home write is offered. Write A=w, then accept the
       home write at edge k. Repeat for every k from -8 to +4 around the
       edge at which write A=w is taken. Read A after each.
     - The clear of x takes no effect. The read returns w. A's record of
       w is replayed, and home ends A=w.
     - ``hazards``
   * - TC-P2 back-to-back requests to one index
     - Write C. Write A=x at edge 0 and write B=y at edge 1. Separately,
       write A=x at edge 0 and read A at edge 1 with ``PACE`` at 0.
       Separately, with ``PACE`` at 65535, write A=u, wait for its header
       handshake, and write A=x at each edge of the following 12, one
       case each, so that the walker's lookup of u falls one cycle behind
       the write in one of them.
     - B meets a conflict, leaves one no-op record and is logged after
       the set's first effective clear. The read returns x from the log.
       u is skipped or replayed before x, and home ends A=x and B=y.
     - ``hazards``
   * - TC-P3 blocked list timing
     - Write C. Write A=x at edge 0. Write B=y at edge 3. Read B at every
       edge n from 4 to 10, one case each.
     - B=y meets a conflict and leaves one no-op record. Every read of B
       waits behind it and returns y.
     - ``conflicts``
   * - TC-P4 conflict queue reserve
     - Write A=x, then write B=y (conflict) while holding
       ``mem_cmd_ready`` low for A's home write. Offer reads of A and B
       at every edge while ``fg_req_ready`` is high.
     - ``fg_req_ready`` falls before more than eight requests wait. Every
       read returns in its order with the newest data once the home write
       is accepted.
     - ``conflicts``
   * - TC-P5 clear while a conflict is on its way
     - Write A=x and C, and hold the home write of A. Write B=y so that
       its decision (edge 4) falls one cycle before the decision of A's
       clear, by accepting the home write at each edge from -6 to +6
       around B's request. Hold the home write of C meanwhile.
     - B sees the clear of A and retries while the home write of C is
       still held, so ``CONFLICT_WAITING`` clears, and B is logged. The
       sweep gives both a conflict and an accepted write. No request
       waits for ever.
     - ``conflicts``
