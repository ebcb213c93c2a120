.. ------------------------------------------------------------------
.. design_review.rst: review findings with their fixes and tests
.. ------------------------------------------------------------------

==========================
Design review of the plan
==========================

1 Findings
==========

The plan was reviewed twice before the RTL was written, each time by
working concrete cases through it. Every finding below held for the plan.
Its fix is now part of the specification, and the last column names the
testbench run, model or flow run that covers it. Testbench runs are named
by their ``+test=`` argument. R21 was found after release 1.0.1 by the
message model with wrapping sequence numbers. Release 1.0.1 keeps the
fault. Its fix is the walker patch, made as an ECO in release 1.1 and
taken through the whole flow in release 1.2 (run r11). R22 was found in
the AHB slave after release 1.2, and R23 in the repair of R22 after
release 1.3. Their fixes are the second and third patches, each taken
through the whole flow (runs r12 and r14).

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Writes of two lines on one index at edges 0 and 1: the second read
       the macro before the first landed, missed the tracker on its tag and
       overwrote the entry. A replay clear held in the tracker sent a read
       home one round trip early.
     - serious
     - Tracker matches on the index alone, the newest match replaces the
       macro word, entries stay through their landing cycle, a clear enters
       only after the home write is accepted (specification 3.2).
     - ``hazards``; slice pipeline model
   * - R2
     - Header and data returns wrote one line-buffer word each, and the
       later overwrote the other's bits, so clean records failed the CRC.
     - serious
     - Each line is corrected as it returns and stored once in its own bank;
       per-word status in flops (specification 5.3).
     - ``random``; ``errors``
   * - R3
     - Host writes cannot run at one beat per cycle, since each costs two
       media beats when logged.
     - serious
     - Rates stated per port; reads run at one beat per cycle, the media
       command port issues in every cycle under a mixed load.
     - ``read_stream``; ``workload``
   * - R4
     - A hash conflict held all host traffic for hundreds of cycles.
     - serious
     - Conflict queue that others pass, requests to a waiting index queue
       behind, replay takes every slot while a write waits (4.3).
     - ``conflicts``
   * - R5
     - A descriptor of 66 bits did not fit the 64-bit walk-queue word.
     - serious
     - The descriptor holds the line and flags, its number is the walker's
       count (5.1).
     - ``walk_full``
   * - R6
     - A CRC stop halted the walk and, with it, the foreground for good.
     - serious
     - The record is written home poisoned, cleared, counted and reported,
       and the walk goes on (5.2).
     - ``errors``
   * - R7
     - The CRC was checked before correction, so one correctable bit ended
       recovery and dropped every later record.
     - serious
     - Both lines are corrected before the CRC (5.2, 6.2).
     - ``recovery``
   * - R8
     - The core reset also stopped the clock mux, so synchronous resets never
       acted.
     - serious
     - Separate ``clk_rst_n`` for the mux; the synchronizer output forces
       ready and valid outputs low (8.4).
     - ``resets``
   * - R9
     - A reversal of ``rate_sel`` during a hand-over opened both gates.
     - serious
     - Token passing: a gate opens only on seeing the other close (8.2).
     - ``rate_switch``; clock-mux unit bench
   * - R10
     - Re-encoding cleaned uncorrectable words.
     - serious
     - Only correctable words get fresh ECC, others the poison code (5.2).
     - ``errors``
   * - R11
     - The clock mux budget of 60 ps was infeasible.
     - serious
     - 130 ps for the mux path and 240 ps for trunk and tree (12.1).
     - trial clock tree at placement; clock tree check on the extracted
       layout of run r06 (360.5 ps, skew 32.1 ps)
   * - R12
     - The outline was sized from synthesized area.
     - serious
     - Core sized for routed area, utilization script on every run (11.1).
     - utilization check at placement and routing; outline frozen from
       run r06 at 62.28% routed
   * - R13
     - The stage budget used a fast-corner clock-to-output.
     - minor
     - Budget restated with 97 ps and the macro setup (12.2).
     - first placed timing report
   * - R14
     - 417 ps exceeds half the full-rate period, so a literal check fails
       every ordinary phase.
     - minor
     - Phases held to 416.65 ps at 0.1 ps resolution (8.2).
     - clock-mux unit bench
   * - R15
     - A write to B conflicted with {A, 5} and waited. A write to A took
       number 11 and passed. The walker then met number 10, which was never
       logged, records retire in order, so 11 never replayed and B never
       retried.
     - serious
     - A conflicting write leaves a no-op record under its number and takes
       a new number at its retry, and later requests to the index queue
       behind it (2.4, 4.2, 4.3).
     - ``conflicts``; message model
   * - R16
     - A clear one cycle behind a host write to the same line compared in S2
       before the write entered the tracker, matched the old number and
       erased the new write from the table.
     - serious
     - S2 also compares with the lookup in S3 and takes its decided word
       first (3.2).
     - ``hazards``; slice pipeline model, with the bypass removed as a check
   * - R17
     - Nothing saved the head on the media, so recovery started from a stale
       head over reused slots, and an exact head could pass a record whose
       superseding header had not yet reached the media.
     - serious
     - Checkpoint line with the saved head, no slot reuse at or after it, and
       a checkpoint only once every superseding header is accepted (6.4).
     - ``walk_full``; ``recovery``; message model
   * - R18
     - A second recovery replayed a complete record that the first recovery
       had discarded beyond a torn one.
     - serious
     - The new tail is the end plus ``LOG_SIZE``, which makes old records
       stale, and is saved in a checkpoint before the foreground opens (6.3).
     - ``recovery``; message model
   * - R19
     - The neighbours had no way to share the muxed clock, so a neighbour's
       own mux could restart first and send a write that the engine missed.
     - serious
     - The core clock leaves on ``core_clk_out`` (8.1).
     - ``rate_switch``, with the bench's neighbour on ``core_clk_out``
   * - R20
     - A correctable error in host write data was logged with a CRC over the
       raw bits, then failed the CRC at replay and ended recovery.
     - serious
     - The CRC is taken over the corrected data at the intake as at replay
       (2.2).
     - ``errors``; ``recovery``
   * - R21
     - Records follow a recovery, or the last skip that raised the kept
       superseding number, for 2^31 headers with none superseded. The kept
       number then reads as newer than every header, the next checkpoint
       waits for it for ever, the saved head stops, the log fills and
       ``fg_req_ready`` stays low.
     - serious
     - At the limit step of each checkpoint, a kept number older than the
       checkpoint's head is set to that head less one, unless a candidate
       arrives in the same cycle (6.4). The limit of that checkpoint is
       taken before the change.
     - message model, ``messages_stale_limit`` with the rule off; walker
       age probe on the patched RTL (``make walker-age-eco``) and on the
       routed netlists of r10 and r11, with its limit-candidate case met
       at a set step (``make netlist-walker-age netlist-limit-candidate``);
       mutants of the new lines (``make eco-mutants``)
   * - R22
     - On a bus whose ``HREADY`` is high while no data phase is pending, a
       transfer whose address phase came at the second ``hclk`` edge after
       ``hresetn`` rose was dropped by the slave, still held in reset by
       its synchronizer, and its data phase ended OKAY with no effect. A
       read returned the last value read before the reset.
       ``ahb_hreadyout`` was low in reset, against AMBA 3 AHB-Lite
       Protocol Specification, section 7.1.2.
     - serious
     - A transfer taken before the synchronizer releases holds the slave
       out of reset for two ``hclk`` edges, and ``ahb_hreadyout`` is high
       and ``ahb_hresp`` low while the slave is held in reset (8.4). The
       change is the second patch in ``eco/``.
     - ``fabric_release`` and ``fabric_reset`` on the patched RTL and its
       routed netlist, and on release 1.2's RTL and r09's netlist, where
       they fail (``make fabric-release fabric-release-case
       netlist-fabric-release netlist-fabric-release-case``); the port
       check of ``ahb_hreadyout`` in every run; the four-state reset check
       on the routed netlist
   * - R23
     - A write taken at the second ``hclk`` edge after ``hresetn`` rose,
       with ``hresetn`` asserted again before the third, was still passed
       to the core at the third edge, because the two edges that hold the
       slave out of reset ran on through the new reset. It carried the
       ``ahb_hwdata`` that the master, reset in the data phase, drove then,
       so ``PACE`` or ``IRQ_ENABLE`` took a value that no master wrote.
     - serious
     - An access reaches the core, and takes ``ahb_hwdata``, only once the
       synchronizer output has risen, so one that a new ``hresetn`` cuts
       is abandoned (8.4). The change is the third patch in ``eco/``.
     - ``fabric_reassert`` on the patched RTL and its routed netlist, and
       on release 1.3's RTL, where it fails (``make fabric-release
       fabric-window-case netlist-fabric-release``)
