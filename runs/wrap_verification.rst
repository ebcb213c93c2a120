.. ------------------------------------------------------------------
.. wrap_verification.rst: sequence numbers across the 32-bit wrap
.. ------------------------------------------------------------------

=====================================
Sequence numbers across the wrap
=====================================

Sequence numbers are 32 bits and are compared modulo 2^32, so the
compares and differences of the slice, the walker, the checkpoint and
recovery behave differently from plain arithmetic only where two numbers
lie on opposite sides of the wrap. These runs took every one of them
across it on the RTL of commit c48df64, the RTL of release 1.0, which is
frozen. They found one fault of the walker, which is open.

Runs
====

The table below lists the runs and their results.

=================================  ============================================  ===========
Run                                What crosses the wrap                         Result
=================================  ============================================  ===========
reference model tests (48)         16 tests on both sides of 2^32                pass, after
                                                                                 a model fix
message model, ``make model``      3-bit numbers, every compare modular, up to   fault found
                                   two laps of the saved head
bench run ``wrap``, Verilator      records ``FFFFFDB8`` to ``00000237``, walk    pass
and simulator                      queue full across the wrap, checkpoints on
                                   both sides, recovery and renumbering across
                                   it
``make walker-property``           50 of 422 evaluations in ``wrap`` across      pass
                                   the wrap
sign-off bench, coverage and       the twelve runs and ``wrap`` as a second      pass
mutants, ``--record``              bench
``make walker-age``                kept superseding number forced to 2^31 - 256  fails on the
                                   behind                                        design
``make walker-age-fixed``          the same on a walker with the rule of         pass
                                   section 6.4
=================================  ============================================  ===========

The ``wrap`` run and the twelve other runs pass, and the other runs give
the same logs as before apart from Verilator's closing lines. The
sign-off run with ``--record`` over lock, design, bench, coverage and
mutants passed and wrote the same twelve bench figures as before:

.. code-block:: text

   PASS  bench        18 of 18 items passed, 189 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  mutants      2 of 2 items passed, 640 s
           note: survivor 6 (all): rtl/lre_walker.sv:465: 'ahead_sum[SEQ_W+1:SEQ_W] == 2'b00' stuck at 1
   N/A   record       12 figures were written to runs/signoff.csv, not compared

The surviving mutant is the walker's ``entry_before_tail`` compare held
at 1, as before. Held at 1 in every run, ``wrap`` included, it changes
no output of ``lre_top`` at any core or ``hclk`` edge, and the walker
property shows why (section 2.5 of the testbench notes).

Fault of the walker
===================

The message model with wrapping numbers stopped in a deadlock, and the
reference model had the same fault. The walker keeps the highest number
``m`` that has superseded a skipped record. It sets ``m`` to the new
tail less one at the end of recovery (``rtl/lre_walker.sv`` line 1043)
and raises it only when a candidate is newer (line 989). A checkpoint
takes ``m`` as its limit (line 1067) and waits until the commit count is
past it (line 1071). After 2^31 accepted headers with no superseded
record, ``m`` reads as newer than every header. The checkpoint then
waits for ever, the saved head stops, the tail reaches saved head plus
``LOG_SIZE`` and the intake takes no more writes. No later candidate can
raise ``m``, since it also reads as older.

No run reaches 2^31 records, so the probe of section 2.6 of the
testbench notes forces ``m`` in the ``conflicts`` run to 256 headers
short of that age. The lines below are from ``make walker-age`` in the
simulator.

.. code-block:: text

   PROBE superseding_age: forced b9319adc at commit 393199dc, ... 256 headers short of 2^31 behind, at 18613.483 ns
   PROBE superseding_age: kept number b9319adc is 2^31 behind commit 39319adc, at 20664.063 ns
   ERROR 24201.013 ns: walker: checkpoint of head 39319af1 waits 4097 cycles for header b9319adc, ...
   PROBE superseding_age: log full, tail 39319eb1 at saved head 39319ab1 + LOG_SIZE, checkpoint state 2, at 27097.078 ns
   ERROR 193577.062 ns: host not idle after 200000 cycles (every set of the slice): 62 queued, 0 reads out
   ERROR 300001.000 ns: watchdog expired after 300000 ns
   BENCH FAIL

The checkpoint that fails is the first one formed after the number has
aged, 4,097 cycles before the error at 24201.013 ns. The fix needs a
change of ``lre_walker``. When a checkpoint is formed, a kept number
before the checkpoint's head holds nothing back, so it is set to the
number below the head, unless a candidate arrives in the same cycle. The
change, as ``tests/cases/walker_superseding_clamp.sed`` applies it after
line 1069, is:

.. code-block:: systemverilog

   if ($signed(highest_superseding - cp_head) < 0 && !candidate_q) begin
     highest_superseding <= cp_head - 1'b1;
   end

The table below compares the two walkers on the probe.

==============================  =====================  ==========================
Figure                          Design                 Walker with the change
==============================  =====================  ==========================
kept number after the force     ``b9319adc`` to the    ``393199f0`` at the first
                                end                    checkpoint, 65 headers on
longest checkpoint wait         335,030 cycles         1 cycle
checkpoints after the force     0                      25
verdict                         BENCH FAIL             BENCH PASS
==============================  =====================  ==========================

With the change, the thirteen runs give the same logs as the design,
line for line. The change is a functional ECO of the frozen design and
is not made here, so the fault stands in ``signoff/pending`` as
``walker_superseding_age``.

Not checked
===========

The forced state is the one that the walker would reach, except that
``cp_limit`` keeps its last value until the next checkpoint reloads it.
The probe shows the change only for a number that has not yet aged
past 2^31 when the next checkpoint is formed, which is the only case the
changed walker can reach. The message model checks two laps of its
3-bit numbers at most, with a log of two records, and the ``wrap`` run
does not count in sign-off's bench, netlist or release checks.
