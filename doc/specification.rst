.. ------------------------------------------------------------------
.. specification.rst: log replay engine specification
.. ------------------------------------------------------------------

=====================================
curlew-lre log replay engine
=====================================

1 Design
========

The log replay engine (LRE) sits between the host path of a CXL
persistent-memory controller and one media channel. Host writes are
appended to a circular log on the media, and the engine then walks the
log in the background and writes each record's data to its home line.
A record is skipped when a newer record for the same line exists. Host
reads and writes continue while the log is walked. A chip holds two
engines, one for each channel.

The block is one flat level, ``lre``, with top module ``lre_top``. It is
built in the ASAP7 kit and timed at SS (0.63 V, 100 C) and FF with 5% OCV.
The core runs at 1.2 GHz from PLL A or at 800 MHz from PLL B, and the
register port runs from the 400 MHz fabric clock.

The engine holds the units below.

====================  ====================  ============================================================
Unit                  Module                Function
====================  ====================  ============================================================
Clocking              ``lre_clk_mux``       glitch-free PLL mux, scan clock muxes, forwarded core clock
Resets                ``lre_reset_sync``    reset synchronizers with output forcing
Intake                ``lre_intake``        request and read-return ports, sequence allocation,
                                            CRC of the record, conflict queue, lookup issue
Hash slice (x8)       ``lre_slice``         128-entry latest-version table, tracker, tag compare
Log walker            ``lre_walker``        walk queue, pace strobe, replay lookups, log reads,
                                            recovery walk, checkpoint of the head
Replay datapath       ``lre_replay``        SEC-DED correction at return, line buffer, CRC-32C check,
                                            re-encode and poison
Media egress          ``lre_egress``        command arbitration, media ports, read-return steering
Registers             ``lre_regs``          AHB-Lite slave, configuration and status, handshake to core
====================  ====================  ============================================================

2 Lines, records and the log
============================

2.1 Lines and ECC
-----------------

A line is one 32-byte beat of 256 data bits and 32 ECC bits. Word ``k``
(0 to 3) is ``data[64k+63:64k]``, and its check byte is ``ecc[8k+7:8k]``.
Line addresses are 34 bits wide.

Each word is protected by a (72,64) SEC-DED code of Hsiao form. Data bit
``i`` of a word has the column ``H[i]``, an 8-bit value. The columns are
all 56 values of weight 3 in ascending order, followed by the eight
smallest values of weight 5 in ascending order. Check bit ``j`` is the
XOR of every data bit ``i`` whose column has bit ``j`` set. The syndrome
is the received check byte XOR the check byte computed from the received
data, and is decoded as follows.

==========================  ==================================  ==================
Syndrome                    Meaning                             Corrected word
==========================  ==================================  ==================
0                           no error                            data as received
equal to ``H[i]``           data bit ``i`` in error             bit ``i`` inverted
one bit set                 check bit in error                  data as received
any other value             uncorrectable                       data as received
==========================  ==================================  ==================

A word is *correctable* when its syndrome falls in one of the first three
rows. Its *corrected word* is given by the table for every syndrome, so the
result is defined for uncorrectable words too.

The poison code of a word is its computed check byte XOR ``8'h7F``. Its
syndrome has weight 7 and is no column, so every reader sees the word as
uncorrectable, and it stays so after one further data or check bit
error, since that leaves an even-weight syndrome.

2.2 Records
-----------

The log is a circular region of ``LOG_SIZE`` records, a power of two from
512 to 2^20, starting at line address ``LOG_BASE``. Record ``s`` takes two
lines: the header at ``LOG_BASE + 2*(s mod LOG_SIZE)`` and the data beat
at the next line. The line after the log, ``LOG_BASE + 2*LOG_SIZE``, holds
the checkpoint and lies below 2^34. Sequence numbers are 32 bits and are
compared modulo 2^32, so ``a`` is older than ``b`` when ``b - a``, taken
as a signed 32-bit value, is positive.

Every number that the open engine holds lies between the saved head and
the saved head plus ``LOG_SIZE``. The tail never passes that bound
(section 6.4). The head and every descriptor of the walk queue lie
between the saved head and the tail. A table entry names a record that
is not yet replayed, so it lies between the head and the tail, and the
number kept for the checkpoint lies between a skipped record and the
tail. A recovery walk expects at most ``LOG_SIZE`` numbers from its
start, and its end starts the window again at the new tail. Two live
numbers are therefore never more than ``LOG_SIZE`` apart, at most 2^20,
which is far below 2^31, so the signed difference gives their true order
on either side of the wrap of the number space. A record read from the
media is only compared for equality with the number that the walk
expects.

The header line is laid out as follows. Its ECC is computed like that of
any other line.

======  ===========  ========================================================
Word    Bits         Field
======  ===========  ========================================================
0       33:0         home line address (0 in a checkpoint)
0       47:34        zero
0       63:48        marker: ``16'h5E01`` record, ``16'h5E02`` no-op,
                     ``16'h5E03`` checkpoint
1       31:0         sequence number (the saved head in a checkpoint)
1       63:32        CRC-32C
2, 3    63:0         zero
======  ===========  ========================================================

The CRC is the standard CRC-32C (Castagnoli polynomial ``0x1EDC6F41``,
reflected, initial value and final XOR ``0xFFFFFFFF``) over 44 bytes: word
0 of the header as eight bytes, least significant first, then the sequence
number as four bytes, least significant first, then the 32 bytes of the
corrected data beat, byte ``k`` being ``data[8k+7:8k]``. A no-op record and
the checkpoint take 32 zero bytes in place of the data beat. Check value
for the test of an implementation: the CRC of the 44 bytes 0, 1, 2, ..., 43
is given in section 13.

The data beat of a record is logged as the host sent it, with the host's
ECC. The CRC is taken over the corrected data (section 2.1), so a
correctable error in the host's data neither poisons the line at replay
nor ends a recovery walk.

2.3 Limits of the code
----------------------

A double-bit error in a logged data word leaves the corrected word equal
to the received one, so the record also fails its CRC and is handled as
in section 5.2. A recovery walk cannot tell such an error from a torn
record, so it ends the log there. A record that is stale by
exactly 2^32 numbers would match again, which needs 2^32 / ``LOG_SIZE``
recoveries.

2.4 Record kinds
----------------

A *record* carries one host write. A *no-op* record stands in for a write
that met a hash conflict (section 4.3), and its header holds that write's
home line. It has a header and no data beat,
and is never written home. The walker retires it without media traffic in
normal operation, and a recovery walk passes over it. The *checkpoint*
holds the saved head (section 6.4). Readers check the marker, the
sequence number and the CRC, and ignore the fields that are zero.

2.5 Persistence
---------------

The engine takes a write that the media port has accepted as persistent,
as an ADR-protected persistence domain makes it. The checkpoint rule of
section 6.4 relies on this. The recovery rules do not: a record may still
be found torn with complete records after it, for example when the media
lost a write, and section 6.3 keeps those later records from returning.

3 Hash slices
=============

The table is split into ``NUM_SLICES`` address-interleaved slices, and
the engine is built with ``NUM_SLICES`` = 8, the value whose placed cell
count comes nearest the planned 85,000 (section 14). Each slice holds
128 sets of two ways, one 128x64 macro a way. The parameter also allows
16 slices of one way each, which gives the same 2,048 entries.

==============  ====================  ====================  ============
``NUM_SLICES``  Slice                 Set index             Tag
==============  ====================  ====================  ============
8               address bits [2:0]    address bits [9:3]    bits [33:10]
16              address bits [3:0]    address bits [10:4]   bits [33:11]
==============  ====================  ====================  ============

An entry word is laid out as follows. With 16 slices the top tag bit is
zero.

======  =========================================================
Bits    Field
======  =========================================================
0       valid
24:1    tag
56:25   sequence number of the newest unreplayed record of the line
63:57   zero
======  =========================================================

A line is held in at most one way of its set. A host write to a line that
a way holds updates that way. Otherwise the lowest-numbered invalid way
takes it, and when both ways hold other lines the write is a conflict.
Reads, replay lookups and clears act on the way that holds the line. The
tracker and the S3 bypass carry the way with the word, and match on the
set index as before, so the rules of sections 3.2 and 3.3 apply to each
way.

After the core reset the slice writes every entry of both ways invalid,
one set a cycle,
and accepts no lookup until it has done so (128 cycles).

3.1 Lookup pipeline
-------------------

Each slice starts at most one lookup per cycle, from the foreground or
from the walker. The stages are fixed, with edge 0 the edge at which the
host request is taken.

=====  ======  =============================================  ===============
Stage  Edges   Work                                           Place
=====  ======  =============================================  ===============
S0     0-1     decode slice, allocate sequence and log         intake, north
               address, correct data words
S1     1-2     crossbar to the slice, arbitration with the     north to slice
               walker, CRC of the data
S2     2-3     macro read address, tracker index compare,      slice
               compare with the lookup in S3, blocked-index
               compare
S3     3-4     macro read data, tracker select, tag compare,   slice
               decision, table write
S4     4-5     crossbar to the egress or the conflict queue,   slice to south
               walk-queue push, header line built
S5     5-6     arbitration with replay and pace, command       egress, south
               register
S6     6-7     command held at the port until the handshake    south
=====  ======  =============================================  ===============

The macro is read at edge 3 and returns the stored word during S3. A
decision that changes the table is registered at edge 4, enters the
tracker at edge 4, is written to the macro at edge 5 and lands during the
cycle from edge 5 to edge 6. A macro read at edge 6 or later returns it.

3.2 Tracker and bypass
----------------------

The tracker holds up to four table writes that have been decided but have
not yet landed. An entry stays in the tracker through the cycle in which
its write lands, since a read in that cycle still returns the old word.
A lookup matches the tracker on the index alone, with the compare in S2,
and the newest match replaces the macro word before the tag is compared.

A lookup in S2 also compares its index with that of the lookup in S3.
That lookup's decision enters the tracker at edge 4, too late for the S2
compare, so on a match the decided word is taken from the S4 register in
the next cycle, ahead of the tracker and the macro word. The order of
precedence in S3 is therefore: the lookup just ahead, the newest tracker
match, the macro word. Without this bypass a replay clear one cycle behind
a host write to the same line would see the older word, match its number
and erase the new write from the table.

A table write stays in the tracker for two cycles and a slice decides
at most one lookup a cycle, so at most two entries are ever in use. The
four entries leave room for that, and an assertion checks that a fifth
write is never needed, so the slice has no stall.

3.3 Operations
--------------

A lookup carries one of four operations. The *entry* is the word after
the bypass and tracker select.

=================  ================================================  =====================================
Operation          Decision                                          Table write
=================  ================================================  =====================================
host write         blocked if the index has a waiting request;       {1, tag, s} unless blocked or
                   conflict if every way is valid with another tag;  in conflict
                   else accepted
host read          blocked if the index has a waiting request;       none
                   hit if valid with the same tag, with the entry's
                   sequence number; else miss
replay lookup      current if valid, same tag and the same           none
                   sequence number; else superseded, with the
                   entry's sequence number
replay clear       effective if valid, same tag and the same         {0, tag, seq} if effective
                   sequence number; else no effect
=================  ================================================  =====================================

A retry from the conflict queue is not blocked by its own queue entry or
those behind it (section 4.3).

The index of a request is *blocked* while a host request to the same
slice and index waits in the conflict queue or is on its way there. The
slice keeps the indices of its own waiting requests, up to eight, in a
list that changes at the edge of each decision. The S3 decision uses the
list as it stands then, that is, the S2 compare corrected by the change
that the lookup just ahead makes at the edge into S3. A list loaded any
later would let a read two cycles behind a conflicting write pass it.

4 Foreground
============

4.1 Request intake
------------------

A host request is taken at a cycle in which ``fg_req_valid`` and
``fg_req_ready`` are both high. ``fg_req_ready`` comes from a register. It
is low in reset, before the foreground opens (section 6), while a write
would exceed the walk queue's 512 unreplayed records or the log's
``LOG_SIZE`` records after the saved head, while four requests wait in the
conflict queue, and while the egress or return buffers lack room. Reads
wait too in all these cases, because the port has one ready signal.

Host requests address lines outside the log region and its checkpoint
line.

4.2 Host write
--------------

The intake allocates the tail sequence number ``s`` and looks up the home
line.

- *Accepted*: the entry becomes {tag, ``s``}. The data beat and then the
  header are written to the log, and a descriptor {home line, record} is
  pushed into the walk queue. The data beat's command reaches the port 7
  cycles after the request is taken when there is no contention; the
  header follows, not always in the next cycle.
- *Conflict* or *blocked*: the table is unchanged. A no-op header is
  written at record ``s`` and a no-op descriptor is pushed, so the log and
  the walk queue have no hole. The request moves to the conflict queue and
  takes a new sequence number when it is retried.

4.3 Conflict queue
------------------

The conflict queue holds eight host requests, reads and writes, in the
order in which they met a conflict or a blocked index. Since
``fg_req_ready`` comes from a register, up to seven requests can be taken
before the first of them is decided. The intake therefore takes a request
only while the waiting requests and every undecided request could all be
held, and it stops at once while four wait. Under a stream of requests
``fg_req_ready`` can fall with two or three waiting. A waiting request becomes *eligible*
when no older waiting request has its index and either it was queued
only because its index was blocked or its index has seen an effective
replay clear since its last conflict. Eligible requests are retried oldest
first, one a cycle, ahead of new requests. A retried write takes a new
number, so it waits for room in the walk queue and the log like a new
one. A retry keeps its place in the
queue until its lookup is decided. A retried write that meets a conflict
again stays where it was, writes another no-op record and waits for the
next clear. Requests to one index therefore keep their order, and a
stream of writes to the entry's own line cannot starve a waiting write,
since those writes are queued behind it.

While the queue holds a write, the walker runs at full speed whatever the
pace, and the replay takes every media slot it can use.

4.4 Host read
-------------

A read looks up its line. On a hit it reads the data line of the entry's
record from the log, and on a miss it reads the home line. The media tag
is ``{1'b0, fg_req_tag}``. Data and ECC are returned on the read-return
port unchanged, in media return order, with the host's tag.

4.5 Ordering
------------

Host commands reach the media port in the order in which their lookups
were decided, so a read that follows a write to the same line returns
that write's data. Replay commands form a second ordered stream. The two
streams meet only at the media port, where commands to one line execute
in the order they are accepted. The rules of sections 5.2 and 6.4 keep
every line's accesses in the right order across the two streams.

5 Replay
========

5.1 Walk queue
--------------

The walk queue holds up to 512 descriptors in two 256x64 single-port
banks, even and odd records, with a small flop buffer so that a push and
a pop can both complete in every cycle. A descriptor word holds the home
line in bits [33:0] and the no-op flag in bit 34. Its sequence number is
the walker's count, since descriptors enter and leave in record order.

A descriptor is *committed* once the media port has accepted its header.
The walker reads no record that is not committed, so a log read always
follows the log writes of its record.

5.2 Normal walk
---------------

The walk is paced by a fractional accumulator as described in
"Controlling Timing within an FPGA", section "The Fractional Clock
Divider". Each core cycle ``{strobe, acc[15:0]}`` takes ``acc + PACE``.
At a strobe, or in every cycle while the conflict queue holds a write,
the walker takes the oldest committed descriptor that it has not yet
taken, if it has a free line-buffer slot. A strobe that finds no
descriptor is lost.

- A no-op descriptor retires with no lookup.
- Otherwise the walker looks the line up. *Superseded*: the record
  retires with no media traffic. The entry's number is kept for the
  checkpoint rule when it lies between the record's number and the tail,
  which covers every number that can supersede the record and can only
  delay a checkpoint. *Current*: the walker reads the header and data
  lines with media tags ``{1'b1, slot, beat}``, beat 0 for the header line
  and 1 for the data line.

Each returned line is corrected (section 2.1) as it arrives and is stored
in the line buffer. The replay datapath then takes records in log order.
It checks the marker (record), the sequence number, the home line against
the descriptor, and the CRC over the corrected fields and data. When all
match, it writes the home line with fresh ECC on every correctable word
and the poison code on every uncorrectable word, with the corrected data.
When any check fails, it writes the home line with the corrected data and
the poison code on all four words, and the error is counted and recorded
as section 4 of the interface specification gives. The walk goes on in
both cases.

Once the media port has accepted the home write, the walker issues a
replay clear, and the record retires when the clear has been decided in
its slice. Home writes are issued, and records retire, in log order.

5.3 Line buffer
---------------

The line buffer has 128 record slots in four 64x256 single-port banks.
Slot ``n`` keeps its corrected header word in one bank and its corrected
data word in another, and each word is written once by its own return,
so returns in any order land in place. The per-word error status (clean,
corrected, uncorrectable) of each slot is kept in flops beside the banks.
Record ``r`` uses slot ``r mod 128``, so at most 128 records are in flight
between the retire point and the newest record taken.

6 Start, recovery and the checkpoint
====================================

6.1 Closed state
----------------

After the core reset the engine is *closed*: ``fg_req_ready`` is low and
the walker is idle. Writing 1 to ``CTRL.START`` begins a recovery walk,
and the foreground opens when it ends. This is also how a fresh log is
started, since a walk over an empty or cleared log ends at its first
record.

Writes to ``LOG_BASE``, ``LOG_SIZE``, ``LOG_HEAD`` and ``CTRL.START`` act
only while the engine is closed. During the recovery walk the engine is
neither closed nor open, and these writes are ignored.

6.2 Recovery walk
-----------------

The walker first reads the checkpoint line. If its marker is the
checkpoint's and its CRC matches, the walk starts at its saved head, else
at ``LOG_HEAD``. The walker reads each record from there onwards, up to
128 at a time, corrects both lines, and takes it when the marker is a
record's or a no-op's, the header's sequence number is the expected one
and the CRC matches. It writes a record home as in section 5.2 and passes
over a no-op. The first record that fails any test is torn or stale and
ends the log. Reads beyond it are discarded when they return, and the
walker waits for all of them before it goes on.

Recovery ignores the table and the pace. ``RECOVERY_END`` then holds the
number ``e`` of the record that ended the log.

6.3 End of recovery
-------------------

The new tail is ``e + LOG_SIZE``, which reuses record ``e``'s slot but
makes every record left on the media stale, since its number no longer
matches the slot's expected number. A second power failure therefore
cannot replay a record that the first recovery discarded. The head and
the saved head are set to the new tail, the checkpoint is written, and
once the media port has accepted it the foreground opens, ``STATUS.OPEN``
rises and the recovery-done interrupt is raised.

6.4 Checkpoint of the head
--------------------------

The saved head is the last head that the media port has accepted in a
checkpoint. The intake never allocates a number at or beyond saved head
plus ``LOG_SIZE``, so no slot at or after the saved head is reused, and a
recovery from the checkpoint finds every record that is not yet home.

The walker writes a checkpoint when the head has moved 64 or more records
past the saved head, or when the tail has reached saved head plus
``LOG_SIZE`` and the head has moved. It
takes the head ``h`` and the highest number ``m`` that has superseded a
skipped record below ``h``, and issues the checkpoint once every header
up to ``m`` has been accepted. A recovery from ``h`` then finds the newer
copy of every line whose older record was skipped. The saved head takes
``h`` when the checkpoint is accepted.

In the cycle after a checkpoint takes its head, it takes ``m`` as its
limit, and a kept number that lies behind ``h`` is then set to ``h - 1``,
unless a superseding record raises it in that same cycle. Every header
behind the head has been accepted, so such a number holds back nothing.
Without that step a kept number would age while records go on with none
superseded, and after 2^31 headers the modulo compare would place it
ahead of every new header, so the checkpoint would wait for ever and the
log would fill. Release 1.0.1 lacks the step, and release 1.1 adds it by
ECO.

7 Media egress
==============

7.1 Arbitration and pace
------------------------

The media command port carries host commands (log writes and reads) and
replay commands (log reads, home writes and checkpoints). In each cycle
the arbiter gives the slot to the replay when the pace strobe is high or
the conflict queue holds a write, and otherwise to the foreground. A slot
that its owner does not use goes to the other side. With both sides
backlogged the replay therefore takes at least ``PACE/65536`` of the
commands, and with ``PACE`` = 0 and no waiting write it takes only slots
that the foreground leaves. With the media always ready and work on both
sides, a command is issued in every cycle.

7.2 Media tags and returns
--------------------------

Media tag bit 8 is 0 for a host read, with the host tag below it, and 1
for a walker read. A host read's return goes to the read-return port,
and a walker read's return to the line buffer. Returns may come in any
order. ``mem_rsp_ready`` is low while the return buffers lack room.

8 Clocks, modes and resets
==========================

8.1 Clocks
----------

The clocks below are fixed, and the SDC names them after their ports.

=============  =========  ==========================================
Clock          Period     Source
=============  =========  ==========================================
``clk_pll_a``  833.3 ps   PLL A, 1.2 GHz
``clk_pll_b``  1250 ps    PLL B, 800 MHz, asynchronous to PLL A
``hclk``       2500 ps    fabric, asynchronous to all others
``scan_clk``   10000 ps   tester
=============  =========  ==========================================

The core clock is the output of ``lre_clk_mux``. Each PLL clock passes an
integrated clock gate, and an OR joins the two gated clocks. A test mux
after the OR selects ``scan_clk`` while ``test_mode`` is 1, and a second
test mux gives the fabric domain ``scan_clk`` in test mode and ``hclk``
otherwise. The core clock leaves the block on ``core_clk_out``, so that the
neighbours on the foreground and media ports run on the same edges as the
engine's registers.

8.2 Rate switching
------------------

``rate_sel`` selects PLL A at 0 and PLL B at 1, and is asynchronous. The
two gate enables pass a token. Each enable is a register in its own PLL
domain, fed by a two-flop synchronizer of ``rate_sel`` and of the other
enable. The domain that holds the token closes its gate when its
synchronized ``rate_sel`` selects the other clock. The other domain opens
its gate only on seeing that enable fall, whatever ``rate_sel`` is by
then. A change of ``rate_sel`` is therefore acted on only after the
previous hand-over has completed, and a reversal during a hand-over
completes it and then hands the token back. An enable, once set, stays
set for two cycles of its own clock, so that the other domain samples it
high at least once even when ``rate_sel`` has already reversed. A pulse
of one PLL A cycle (833 ps) could otherwise fall between two PLL B edges
(1250 ps apart), and both gates would then wait for each other.

While ``clk_rst_n`` is low the B enable is cleared and the A gate opens
once it sees the B gate closed, so the core clock runs through the reset
and PLL A holds the token after it. The A domain ignores its copy of the
B enable for three PLL A cycles after the reset falls, because a copy
taken just before the reset can still show the B gate closed when B has
only just opened. By then the cleared B gate has closed at its next
falling edge.

From this logic, a hand-over without a reversal takes at most four cycles
of the old PLL clock and five of the new one (9.6 ns from PLL A to PLL
B), and one with a reversal at most nine cycles of the first clock and
eight of the other (17.9 ns). The new clock's first edge comes within
11 ns of the change of ``rate_sel``, and within 19 ns of the first change
when ``rate_sel`` reverses before then.

No high or low phase of the core clock is shorter than half the
full-rate period, 416.65 ps, which the requirements round to 417 ps.
Commands in flight at a switch are unaffected, but the clock stops for
several cycles, so a switch is made with the engine drained.

8.3 Modes
---------

The three modes are fixed below, and their names are used in the SDC and
the sign-off configuration.

===========  ===============================================  ==============  =============  ============
Mode         Case analysis                                    Core clock      Setup unc.     Hold unc.
===========  ===============================================  ==============  =============  ============
``full``     ``test_mode`` 0, ``scan_en`` 0, mux on PLL A     ``clk_pll_a``   25 ps          8 ps
``derated``  ``test_mode`` 0, ``scan_en`` 0, mux on PLL B     ``clk_pll_b``   38 ps          8 ps
``shift``    ``test_mode`` 1, ``scan_en`` 1                   ``scan_clk``    300 ps         8 ps
===========  ===============================================  ==============  =============  ============

8.4 Resets
----------

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, at the second or third edge of the
domain's clock after the reset input rises. Core and fabric logic use
synchronous resets from the synchronizer output, since the kit's scan
flops have no asynchronous reset. While the core synchronizer output is
asserted, every foreground and media ready and valid output is low, so
no core port accepts or offers a transfer while the logic behind it is
in reset.

An AHB slave cannot refuse an address phase, so the register port
follows the reset rule of the AMBA 3 AHB-Lite Protocol Specification,
section 7.1.2, instead. While ``hresetn`` is low, ``ahb_hreadyout`` is
high and ``ahb_hresp`` is low (OKAY). The AHB masters and interconnect
are reset with ``hresetn``, so no transfer addresses the slave while it
is low. From the first ``hclk`` edge after ``hresetn`` rises, the slave
takes every address phase. A transfer taken before the fabric
synchronizer releases holds the slave out of reset for two ``hclk``
edges, which cover the release, and it is served with wait states or
answered with ERROR like any other transfer. Its access reaches the core
only once the synchronizer output has risen, so an access that a new
``hresetn`` cuts before then never reaches the core and takes no
``ahb_hwdata`` driven in that reset.

Two limits follow from this. If ``hresetn`` falls again within two
``hclk`` edges of such a transfer, the slave stays out of reset until
those two edges have passed, so ``ahb_hreadyout`` can be low, or
``ahb_hresp`` high for an ERROR response, for up to two ``hclk`` cycles
of that reset. At power-up the two flops that mark such a transfer start
unknown, so ``ahb_hreadyout`` and ``ahb_hresp`` are defined from the
second ``hclk`` edge of the first ``hresetn``.

Every reset must be held low for at least 40 ns, with the clocks of its
domain running. That is 32 cycles of the derated core clock, 48 of the
full-rate clock and 16 of ``hclk``, enough for the synchronous resets to
act and for the register handshake to return to idle on both sides.

==============  ===============  =================================================================
Reset           Domain           Effect of this reset alone
==============  ===============  =================================================================
``clk_rst_n``   clock mux        power-on reset of the mux alone, released once both PLLs run;
                                 PLL A then holds the token. Core and fabric state are kept.
``core_rst_n``  core             every core register, the table, walk queue and line buffer state
                                 are lost and the engine is closed. Requests in flight are
                                 dropped and must be sent again after a recovery walk. The host
                                 and media neighbours are reset with it, so that no request or
                                 return crosses the reset. The fabric side completes any register
                                 access to the core with an ERROR response while it sees the core
                                 in reset, which lasts up to four ``hclk`` cycles after the core's
                                 synchronizer releases.
``hresetn``     fabric           the AHB slave returns to idle with ``ahb_hreadyout`` high, and an
                                 access in progress is abandoned. ``ahb_irq`` is low as section 9
                                 gives. The core keeps running with its configuration, and a
                                 register write already passed to the core still takes effect.
==============  ===============  =================================================================

9 Registers
===========

The registers are reached over AHB-Lite in the ``hclk`` domain and live in
the core domain. Each access crosses by a four-phase request-acknowledge
handshake, and the slave adds wait states until the core answers. Only
32-bit transfers (``ahb_hsize`` = 2) are supported, and any other size
gets an ERROR response and has no effect. ``ahb_hprot``, ``ahb_hburst``
and ``ahb_hmastlock`` are ignored. The register map is given in the
interface specification.

The log configuration and ``CTRL.START`` act only while the engine is
closed (section 6.1), and ``PACE`` can be written at any time.

``ahb_irq`` is high while any enabled interrupt status bit is set, and is
synchronized into the ``hclk`` domain. It is low from the assertion of
``hresetn`` until the fabric reset synchronizer releases (section 8.4),
and then follows the enabled status bits.

10 Test
=======

Scan uses 16 chains of muxed scan flops, stitched by location after the
first global placement. ``scan_en`` is buffered as a tree. A lockup latch
joins each place where a chain passes between the core and fabric trees.
Synchronizer, reset-synchronizer and clock-mux flops stay off the chains.
In the RTL the scan outputs are tied low and the scan inputs are unused.

11 Floorplan
============

11.1 Outline
------------

The outline is sized for the routed design. Utilization is the area of
standard cells and macros over the core area less the PLL keep-out, and
is 62% when routed. The width is 1.6 times the height, so that the two
ports of about 630 pins lie along the long north and south edges and the
crossbar spans the short side. The keep-out takes a fifth of the width by
a quarter of the height, which is 5% of the core.

The core area follows from the cell area as below, with the synthesized
cell area grown by 15% for scan, the clock tree, timing repair and hold
buffers.

.. math::

   A_{core} = \frac{1.15\,A_{cells} + A_{macros}}{0.62 \times 0.95},
   \qquad H = \sqrt{A_{core}/1.6}, \qquad W = 1.6\,H

The macros take 12,122 um2, as the table below gives. With the plan's
first estimate of 12,300 um2 of synthesized cells this gives a core of
about 44,600 um2, or 267 by 167 um. The floorplan script derives the
outline from the synthesized netlist, and the outline is frozen from the
first routed design.

===================  =====  =================  ===========
Macro                Count  Size (um)          Area (um2)
===================  =====  =================  ===========
fakeregfile_128x64   16     8.360 x 33.600     4,494
fakeram_256x64       2      16.720 x 42.000    1,404
fakeram7_64x256      4      33.250 x 46.800    6,224
Total                22                        12,122
===================  =====  =================  ===========

11.2 Arrangement
----------------

The units are arranged from north to south in the order of the data
flow. The intake and read-return band lies under the north edge. The
two rows of eight slice macros lie across the middle, with the tracker
and compare logic of each slice in a channel of about 6 um at its macro's
pin edge, and a central strip left in each row for the foreground data
buses that run north to south. The walker, the replay datapath and the
media egress band lie below the rows. The walk-queue macros and two
line-buffer macros stand at the west side, and the other two line-buffer
macros at the east side, each with a channel of about 12 um at its pin
edge facing the interior. Every macro is placed R0 or MY, since all
their pins lie on one edge (M4), so that each pin edge faces open logic.
The floorplan script finds macros by master and instance name and
derives every position from the die size.

The clock pins, ``clk_rst_n``, ``core_rst_n``, ``rate_sel`` and
``core_clk_out`` lie on the west edge just above the keep-out, and
``lre_clk_mux`` is placed at the keep-out's northeast corner. The
``fg_*`` pins lie over the middle of the north edge, the ``mem_*`` pins on
the south edge east of the keep-out, and the AHB and scan pins on the
east edge. Signals use M1 to M7.

The floorplan and the placement of the eight-slice design are shown
below, the floorplan with its macros, blockages and rows, the placement
with its cells.

.. image:: floorplan.png
   :width: 480

.. image:: placement.png
   :width: 480

11.3 Power grid
---------------

The grid has M1 and M2 rails, M5 and M6 straps that also reach the
macros' M4 supply pins, and straps on M7 to M9, which are the block's
supply pins. Over the keep-out nothing is drawn below M6. Static IR drop
is at most 2% of the supply on each rail at the full-rate workload, with
4, 5 and 7 mW for each 128x64, 256x64 and 64x256 macro (estimates). The
block is one flat level, so the whole 2% is its own, and the chip's grid
above the straps is not part of this budget.

The straps are listed in the table below. Each pitch holds one VDD and
one VSS strap. A grid at twice these pitches above M4 read 3.6% of drop
in the flow's static analysis, at the cells beside the register file
rows, so the pitches were halved.

=======  ==========  ==========  ==========
Layer    Direction   Width (um)  Pitch (um)
=======  ==========  ==========  ==========
M1, M2   rails       0.018       0.54
M5       vertical    0.12        2.7
M6       horizontal  0.16        2.7
M7       vertical    0.544       5.4
M8       horizontal  1.6         10.8
M9       vertical    1.6         10.8
=======  ==========  ==========  ==========

Over each macro a grid of its own lays M5 straps at 2.7 um across the
M4 supply pins and joins them to the M6 straps above.

12 Clock tree and timing budget
===============================

12.1 Insertion delay and skew
-----------------------------

One clock tree serves both rates, rooted at the mux beside the keep-out.
The insertion budget at SS, from the PLL pins, is shared as below.

==========================================  ===========
Part                                        Budget (ps)
==========================================  ===========
port buffer, clock gate, OR and test mux    130
trunk from the mux to the slice rows, tree  240
margin                                      10
limit                                       380
==========================================  ===========

This needs LVT or SLVT clock cells, clock wires on M5 and above, and a
placed trunk from the mux to the centre of the slice rows. Skew is at
most 60 ps in both functional modes. The macros' clock pins hang on the
register tree and are clocked somewhat early within the skew limit, which
meets their 50 ps input hold with fewer buffers and helps the slice read
stage.

12.2 Stage budget
-----------------

At full rate and SS a stage has 833.3 ps, less 25 ps of uncertainty,
about 97 ps of clock-to-output of an RVT scan flop, 20 ps of setup and 5%
OCV on the rest, which leaves about 655 ps of logic and wire. The binding
stage is S3: the macro's 218 ps read delay with its 10% derate (240 ps),
the tracker select and the tag compare must fit in about 430 ps with the
slice's local skew. Stages that end at a macro input carry its 55 ps setup
and any hold buffers. The crossbar stages S1 and S4 have a full cycle for
up to 170 um of wire. Port registers sit next to their pins, so an input
has 475 ps inside the block at full rate on the foreground ports and
391 ps on the media ports, less the port buffer.

13 Check values
===============

These values let an implementation of the codes be checked.

===================================================  ===============
Quantity                                             Value
===================================================  ===============
CRC-32C of the ASCII string ``123456789``            ``0xE3069283``
CRC-32C of the 44 bytes 0, 1, 2, ..., 43             ``0x8C580FA3``
check byte of word ``64'h0123456789ABCDEF``          ``8'h42``
check byte of word ``64'hFFFFFFFFFFFFFFFF``          ``8'hD8``
check byte of word ``64'h1`` (column ``H[0]``)       ``8'h07``
===================================================  ===============

14 Size
=======

The requirements plan about 85,000 placed cells and call it an
estimate. With ``NUM_SLICES`` = 8 the synthesized netlist has 84,807
cells and the routed design of run r09 has 98,296 placed cells (96,439
on run r06, before the ECO stage kept more hold margin), so the planned
size is corrected to that measured figure. The table below splits both
counts of run r09 by unit, as ``scripts/count_cells.py`` gives them. A
logic cell is counted in the unit whose registers, macros or output
ports it feeds, and in the shared row when it feeds more than one unit.
Clock buffers are counted apart.

================  ========  ===========  ==========  ================
Unit              Planned   Synthesized  Placed      Registers
================  ========  ===========  ==========  ================
Slices (8)        26,500    22,452       25,440      5,192
Walker, replay    12,000    20,907       23,416      4,359
Intake            7,000     19,297       21,583      4,597
Egress            5,000     18,790       21,836      5,056
Registers         2,500     1,626        1,902       380
Clocking, resets  200       55           78          27
Shared, ports     none      1,680        3,529       0
Clock network     none      none         512         0
Total             53,200    84,807       98,296      19,611
================  ========  ===========  ==========  ================

The planned column gives the plan's estimates with its 16 slices halved.
The intake and egress are about three times their first estimate,
because every macro is assigned to the table, the walk queue or the line
buffer, so the data that one beat a cycle needs on each port is held in
flip-flops. The intake's eight request slots hold 2,048 data bits with
their ECC, and its read-return stages another 512. The egress's
eight-entry command queue holds 2,048 data bits with ECC and CRC, and
its skid and read-return stages another 768. The walker and replay add
the recovery walk and checkpoint logic and the CRC-32C and SEC-DED
re-encode trees. The placed count adds the scan swap, the clock tree,
timing repair and hold buffers, about 16% over the synthesized count.
The locked cell ceiling is twice the plan's estimate, since synthesis
settings alone move a count by half.
