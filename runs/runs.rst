.. ------------------------------------------------------------------
.. runs.rst: table of the implementation runs
.. ------------------------------------------------------------------

=====================================
Run table
=====================================

Each row is one stage of a run. A run that decided something has a
record of its own in this folder. Slack is at SS in the ``full`` mode,
and hold is the worst over the modes at FF. Cells are standard cells
without the macros.

===  ================  =======================  ==============  ========  =========  ========  ===  =============  ===========
Run  RTL               Stage reached            WNS full (ps)   TNS (ps)  Hold (ps)  Overflow  DRC  Cells          Utilization
===  ================  =======================  ==============  ========  =========  ========  ===  =============  ===========
r01  64619d4           synthesis, 16 slices     -118.5 (ideal)  -44,677   n/a        n/a       n/a  107,020        n/a
r02  a025db4           synthesis, 8 slices      -67.1 (ideal)   -3,622    n/a        n/a       n/a  84,424         n/a
r03  working tree      placement                +30.9           0         n/a        n/a       n/a  about 102,000  n/a
r03  working tree      clock tree and repair    +8.4            0         +6.6       n/a       n/a  n/a            n/a
r03  working tree      global route             +10.7           0         +7.7       0         n/a  n/a            n/a
r03  working tree      detailed route           n/a             n/a       n/a        0         31   105,013        62.16%
r04  a025db4           clock tree and repair    +8.5            0         +5.2       n/a       n/a  n/a            n/a
r04  a025db4           global route             +26.2           0         -4.4       0         n/a  n/a            n/a
r04  a025db4           routed, fill, extracted  +31.0           0         -4.1       0         0    96,666         62.30%
r05  a025db4           clock tree and repair    +3.2            0         +6.5       n/a       n/a  n/a            n/a
r05  a025db4           global route             +9.6            0         +6.3       0         n/a  n/a            n/a
r05  a025db4           routed, fill, extracted  +13.2           0         +12.2      0         0    96,910         62.45%
r06  a025db4           clock tree and repair    +5.7            0         +5.0       n/a       n/a  n/a            n/a
r06  a025db4           global route             +11.7           0         +12.8      0         n/a  n/a            n/a
r06  a025db4           routed, fill, extracted  +27.7           0         +8.2       0         0    96,439         62.28%
r07  a025db4           ECO on r06's route       +27.7           0         +8.2       0         0    96,443         62.28%
r08  a025db4           clock tree and repair    +5.7            0         +5.0       n/a       n/a  n/a            n/a
r08  a025db4           global route             +11.7           0         +12.8      1         n/a  n/a            n/a
r08  a025db4           routed, ECO, extracted   +27.3           0         +14.8      1         0    97,437         n/a
r09  c48df64           synthesis                -54.0 (ideal)   -2,798    n/a        n/a       n/a  84,807         n/a
r09  c48df64           clock tree and repair    +8.7            0         +7.0       n/a       n/a  n/a            n/a
r09  c48df64           global route             +12.5           0         +9.3       1         n/a  n/a            n/a
r09  c48df64           routed, ECO, extracted   +26.5           0         +15.0      1         0    98,296         62.40%
r10  c48df64, eco      ECO, global route        +10.5           0         +13.6      n/a       n/a  n/a            n/a
r10  c48df64, eco      routed, fill, extracted  +15.4           0         +15.0      n/a       0    98,501         62.45%
r11  c48df64, eco      synthesis                -53.6 (ideal)   -1,982    n/a        n/a       n/a  85,329         n/a
r11  c48df64, eco      placement                +43.7           0         n/a        n/a       n/a  n/a            61.92%
r11  c48df64, eco      clock tree and repair    +6.6            0         +6.7       n/a       n/a  n/a            n/a
r11  c48df64, eco      global route             +21.6           0         +6.5       1         n/a  n/a            n/a
r11  c48df64, eco      routed, ECO, extracted   +26.2           0         +14.9      1         0    99,013         62.84%
r12  c48df64, eco2     synthesis                -81.7 (ideal)   -2,410    n/a        n/a       n/a  83,880         n/a
r12  c48df64, eco2     placement                +50.8           0         n/a        n/a       n/a  n/a            61.64%
r12  c48df64, eco2     clock tree and repair    +2.9            0         +6.9       n/a       n/a  n/a            n/a
r12  c48df64, eco2     global route             +5.5            0         -2.0       1         n/a  n/a            n/a
r12  c48df64, eco2     routed, ECO, extracted   +10.8           0         +14.3      1         0    97,789         62.50%
r13  c48df64, variant  synthesis                -594.8 (ideal)  -14,310   n/a        n/a       n/a  83,633         n/a
r13  c48df64, variant  placement                -613.5          -1,220    n/a        n/a       n/a  n/a            n/a
r13  c48df64, variant  clock tree and repair    -613.5          -1,220    -17.1      n/a       n/a  n/a            n/a
r13  c48df64, variant  global route, stopped    -613.9          -1,525    +0.6       59        n/a  n/a            n/a
r14  c48df64, eco3     synthesis                -124.3 (ideal)  -19,223   n/a        n/a       n/a  83,405         n/a
r14  c48df64, eco3     placement                +31.0           0         n/a        n/a       n/a  n/a            61.33%
r14  c48df64, eco3     clock tree and repair    +4.8            0         +5.1       n/a       n/a  n/a            n/a
r14  c48df64, eco3     global route             +22.9           0         +10.7      2         n/a  n/a            n/a
r14  c48df64, eco3     routed, ECO, extracted   +26.8           0         +14.6      2         0    96,447         62.29%
===  ================  =======================  ==============  ========  =========  ========  ===  =============  ===========

The layout of r03 was made from a copy of a netlist synthesized from the
working RTL between commits 1fa736e and 2341c6d, with the two-way slices
in, so it stands for no commit exactly. Its timing at detailed route and after extraction
was not reported before the run was stopped. Run r04 took the netlist of
r02 through the committed flow to the filled and extracted layout. From
r04 on, cells are counted without taps, fill and decap, as sign-off
counts placed cells.

Runs r05 and r06 took the same netlist as r04. Run r05 has the denser
grid and the hold ECO stage, and its whole sign-off run is in its
record. Run r06 adds buffers at the three clock ports and repair of the
scan enable tree after global routing, and its whole sign-off run is in
its record. Run r07 is the ECO stage's slew repair on r06's routed
database, the layout that the committed flow now gives.

Run r08 took the same netlist through the committed flow from a clean
build folder, with the ECO stage's hold margin of 12 ps and its first
``core_clk_out`` tap; sign-off judged its timing groups alone
(``--only``), the four timing-audit groups for the first time, and all
passed. Run r09 is the closing layout, from the RTL with the mended
clock mux, and its whole sign-off runs passed, with ``--record`` and
then with ``--release`` (release 1.0); its record is
``r09_closing.rst``. From r08 on, overflow is the tracks left over at
the end of global routing, which detailed routing resolved.

The runs that took the sequence numbers across the 32-bit wrap made no
layout and are recorded in ``wrap_verification.rst``. They found the
walker fault that ``signoff/pending`` lists as
``lre/walker_superseding_age``.
The release run of release 1.0.1 was made on r09 rebuilt from a clean
checkout, whose routed netlist and DEF equal r09's byte for byte.

Run r10 is the functional ECO of the walker on r09's routed database:
the RTL of c48df64 with the patch in ``eco/``, built by ``make eco-final
eco-gds`` into ``build/eco1/pnr``. Its first row is the ECO stage's
timing on global routes after the repair of the new logic. The
incremental global route reports no overflow figure, so none is given. Its record is
``r10_walker_eco.rst``. Its whole sign-off runs, with ``--record`` and
then with ``--release`` on commit 42fbb18 (release 1.1), passed 28 and
29 groups and failed the equivalence check's registers, 32 bits of the
intake's CRC record left undecided, which stand in ``signoff/pending``
as a tool row; the release run therefore ends in SIGNOFF FAIL. r09 and
r10 were built again from a clean checkout of commit 3ac0171, byte for
byte, and a second release run on that build, which tried the tool row
again, ended the same way (29 passed, 27 figures matched, the same 32
registers undecided; section 9 of the record).

Run r11 is the respin of release 1.2: the RTL of r10 (c48df64 with the
walker patch), synthesized again and taken through every stage of the
flow into ``build/respin`` (``make respin-layout``) on r09's floorplan,
with r09's signal pins set by ``flow/r09_pins.tcl``. As for the runs
above, its rows from the clock tree on are the stage's own report of
every mode and corner in one session, and its placement row is the
placement timing report at SS. Its record is ``r11_respin.rst``. Its
whole sign-off run with ``--record``, and a run of the command with
``--release`` on the same build, ended in SIGNOFF PASS.

Run r12 is the respin of release 1.3: ``rtl/`` with both patches of
``eco/``, the walker patch and the AHB slave's repair at ``hresetn``
(``eco2`` in the table), taken through the same flow into
``build/respin`` on r09's floorplan and pins. Its record is
``r12_fabric_release.rst``. Run r13 took a variant of the repair, whose
window was also ended by the raw ``hresetn``, into the same folder. Its
path from ``hresetn`` to ``ahb_hreadyout`` missed the reset ports' bound
by about 613 ps from synthesis on, and the variant also broke the rule
that the raw reset reaches only its synchronizer, so the run was
stopped when global routing failed on overflow and the variant dropped.
A rebuild of r12 afterwards gave its routed netlist and DEF byte for
byte. Its whole sign-off run with ``--record`` and the release run of
release 1.3, ``make signoff RELEASE=1`` from a clean checkout of commit
383f78a, which rebuilt r09 and r12 byte for byte, ended in SIGNOFF
PASS.

Run r14 is the respin of release 1.4: ``rtl/`` with the three patches of
``eco/`` (``eco3`` in the table), the third holding the AHB slave's
request to the core until the fabric synchronizer releases, taken
through the same flow into ``build/respin`` on r09's floorplan and pins.
Its record is ``r14_release_window.rst``. Its ECO stage was run twice:
the first left twelve ``fg_req_*`` inputs joined straight to logic,
which sign-off's electrical check failed, and the stage now buffers such
ports again. The last row is from the second, which changed no slack.
Its whole sign-off run with ``--record`` and the release run of release
1.4, ``make signoff RELEASE=1`` from a clean checkout of commit 604c663,
which rebuilt r09 and r14 byte for byte, ended in SIGNOFF PASS.
