.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of the engine
.. ------------------------------------------------------------------

=====================================
curlew-lre integration notes
=====================================

1 Placement at the chip
=======================

The engine is one flat hard block, ``lre``, with top module ``lre_top``,
273.888 um wide and 172.8 um high. A chip holds two copies, one beside
each media channel. The block's PLL pair sits in the keep-out at the
block's southwest corner, 56.052 um wide and 44.28 um high, so that the
clock pins on the west edge, just above the keep-out, are the nearest
pins to the PLL outputs. The foreground ports face the host path on the
north edge, the media ports face the channel on the south edge, and the
AHB and scan ports face the fabric on the east edge.

The table below gives the pin edges and layers.

=====================================================  =====  ============
Pins                                                   Edge   Layers
=====================================================  =====  ============
clocks, ``clk_rst_n``, ``core_rst_n``, ``rate_sel``,    west   M4, M6
  ``core_clk_out``, all at y 45.3 to 50.3 um
``fg_*``                                               north  M5, M7
``mem_*``                                              south  M5, M7
``ahb_*``, ``scan_*``, ``test_mode``, ``hresetn``      east   M4, M6
``VDD``, ``VSS``                                       top    M9
=====================================================  =====  ============

Each copy is placed R0 or mirrored about its vertical axis (MY). A
mirrored copy has its keep-out and PLL pair at the southeast corner, its
clock pins on the east edge and its AHB and scan pins on the west edge,
and its timing is that of the block, since the layout is the same. Two
engines side by side, the west one R0 and the east one MY, have their
PLL pairs at the outer corners and their AHB ports facing each other.
The block must not be flipped about its horizontal axis or rotated,
because the media ports must face the channel and the keep-out must lie
over the PLL pair. The abstract declares no symmetry, so the chip's
placer is given the orientation of each copy, and a mirrored copy is
placed on the chip's tracks as the R0 copy is.

The block's supply pins are its straps on M9. Signals use M2 to M7 inside
the block, so the chip can route over it on M8 and M9 only with supply.
The keep-out holds no cells and no routing below M6.

2 Clocks
========

2.1 Clock pins
--------------

``clk_pll_a`` and ``clk_pll_b`` come straight from the PLL pair, ``hclk``
from the fabric and ``scan_clk`` from the tester. The constraints assume a
``BUFx8_ASAP7_75t_R`` drive on each clock pin. Insertion delay inside the
block is at most 380 ps from the PLL pins in both functional modes, and
skew at most 60 ps. The table below gives the figures of run r14
(release 1.4), late arrivals with the block's derates on the extracted
clock nets, with the 38 macro clock pins among the sinks.

=======  ======  ==============  ==========  ===========
Mode     Corner  Insertion (ps)  Skew (ps)   Mux output
=======  ======  ==============  ==========  ===========
full     SS      356.3           39.6        98.9
full     FF      236.0           29.0        58.4
derated  SS      352.1           39.6        94.7
derated  FF      233.4           29.0        55.8
shift    SS      313.8           39.6        56.4
shift    FF      209.7           29.0        32.2
=======  ======  ==============  ==========  ===========

2.2 Forwarded core clock
------------------------

``core_clk_out`` carries the engine's core clock, after its glitch-free
mux, to the neighbours on the foreground and media ports. The neighbours
must take their clock from this pin, not from the PLLs, because only the
engine knows when its mux switches. The port is driven by a
``BUFx4f_ASAP7_75t_SL`` tapped from the core tree at the level that
brings it to the mean clock arrival of the 4,531 port registers, so the
neighbours' tree starts from the arrival that the port budgets count
from. The constraints load the pin with 10 fF. The table below gives the
balance on run r14, in ps from the PLL pin.

=======  ======  ==================  ===================  ============  ==========
Mode     Corner  Registers earliest  Registers mean, max  core_clk_out  Difference
=======  ======  ==================  ===================  ============  ==========
full     SS      331.0               339.6, 356.2         348.3         +8.7
full     FF      212.9               220.3, 235.8         225.6         +5.3
derated  SS      326.8               335.3, 352.0         344.1         +8.7
derated  FF      210.3               217.7, 233.2         223.0         +5.3
=======  ======  ==================  ===================  ============  ==========

A neighbour whose own tree adds insertion ``L`` after ``core_clk_out``
clocks its port registers ``L`` plus the difference after the engine's
mean. Its outputs must reach the engine's inputs within the budgets of
section 3 counted from that mean, and its inputs see the engine's
outputs at the same reference.

The duty cycle at full rate on run r14, from the extracted clock nets at
SS with the late and early derates set against each other, is 422.2 ps
high and 406.7 ps low at the mux output, 433.3 and 392.4 ps at
``core_clk_out``, and at least 389.3 ps low at the register clock pins.
At FF the figures are 418.2 and 412.5 ps at the mux output and 428.2 and
399.1 ps at ``core_clk_out``. The clock gates need a pulse of 54.1 ps at
SS, and the macros' views give none.

2.3 Rate switching
------------------

A rate switch stops the core clock for several cycles. Firmware or the
thermal controller drains the engine first: no foreground request is
offered, every read has returned and ``STATUS.WALK_EMPTY`` is set, or the
walk is stopped with ``PACE`` = 0. It then changes ``rate_sel``, which may
be driven from any clock domain. The clock stops and returns within the
bounds of section 8.2 of the specification, which also gives its
shortest phase. A reversal of ``rate_sel`` during the hand-over is safe,
since the hand-over completes and the token returns. The engine may be
offered traffic again once the new clock runs.

3 Port timing
=============

The budgets below count from the mean clock arrival at the block's port
registers, with a minimum of 0 on every port. They are given per mode in
``constraints/``.

==============  ==========================  ======================  ==========
Ports           Share of the clock period   Full rate               Derated
==============  ==========================  ======================  ==========
``fg_*``        40% of the core period      333 ps                  500 ps
``mem_*``       50% of the core period      417 ps                  625 ps
``ahb_*``       55% of the ``hclk`` period  1375 ps                 1375 ps
==============  ==========================  ======================  ==========

Inputs are driven by ``BUFx4_ASAP7_75t_R`` in the constraints, and outputs
see 4 fF. In shift mode the scan ports take half the ``scan_clk`` period
each way.

4 Resets and start-up
=====================

Each reset is low active and may be asserted at any time. ``clk_rst_n``
is released only once both PLLs run. The host and media neighbours must
be reset with ``core_rst_n``, and the AHB masters and interconnect with
``hresetn``. Section 8.4 of the specification gives each reset's minimum
length and effect, which rest on that wiring, and the ERROR responses of
the register port around the core reset. A master may start a transfer
to the engine in the first ``hclk`` cycle after ``hresetn`` rises.

After the core reset the engine is closed. Firmware writes ``LOG_BASE``,
``LOG_SIZE`` and ``LOG_HEAD``, then writes 1 to ``CTRL.START``. The engine
reads the checkpoint line at ``LOG_BASE + 2*LOG_SIZE``, walks the log from
the saved head, or from ``LOG_HEAD`` where no checkpoint is found, writes
every complete record home, writes a new checkpoint and opens the
foreground. ``IRQ_STATUS`` bit 1 reports the end. The same sequence starts
a new log: the walk then ends at its first record. ``LOG_HEAD`` for a
new log must lie at least ``LOG_SIZE`` past every sequence number that the
media may still hold in the log region, or the region must be cleared.

5 Power
=======

The block has one supply, ``VDD`` at 0.63 V at SS, and ``VSS``. Their
pins are the block's M9 straps, 1.6 um wide at a 10.8 um pitch, 25 for
each rail as sign-off counts them, running north to south over the whole
block. The chip
connects them from its own M9 or from bumps above them. Inside the block
the grid runs on M1 and M2 rails, M5 and M6 straps at a 2.7 um pitch, M7
at 5.4 um and M8 at 10.8 um, and the macros are crossed by M5 and M6
straps of their own. Only M6 and above cross the keep-out.

Static IR drop is at most 2% of the supply on each rail at the full-rate
workload. With every M9 strap held at the supply, the flow's analysis of
run r14 reads 1.28% on ``VDD`` and 1.09% on ``VSS`` (run r09: 1.07% and
0.97%). The drop of the chip's grid down to the block's straps adds to
it, so the chip's share is the remainder of the 2%, about 0.7% on
``VDD`` and 0.9% on ``VSS``. The macro powers
used in analysis are 4, 5 and 7 mW for each 128x64, 256x64 and 64x256
macro at full rate, which are estimates, and so are the drop figures.

6 Hand-off views
================

``make handoff`` writes the views below into ``build/handoff`` from the
final database of the layout. None of them is kept in the repository.
The table gives each file, what it holds and how it is made.

===========================  ====================================  ======================================
File                         Contents                              Made by
===========================  ====================================  ======================================
``lre_top.gds``              layout with the kit cells, the SRAM   the flow's stream of the final DEF
                             macros as empty cells
``lre_top.lef``              outline, signal pins on M4 to M7,     abstract writer on the final database
                             ``VDD`` and ``VSS`` pins on the M9
                             straps, obstructions over every
                             layer in use
``lre_top.v``                routed netlist with scan, without     netlist writer on the final database
                             fillers, decaps and taps
``lre_top_pg.v``             routed netlist with every instance    netlist writer on the final database
                             and its ``VDD`` and ``VSS`` pins
``lre_top_CORNER.spef``      extracted parasitics of the routed    one extraction with the kit's rules,
                             nets                                  written for ``slow`` and ``fast``
``lre_top_MODE_CORNER.lib``  timing model of ``full`` or           model writer in a session with only
                             ``derated`` at one corner             that corner loaded, from the mode's
                                                                   SDC without ``set_driving_cell``
``sdc/lre_MODE.sdc``         constraints of one mode               the committed constraints expanded
                                                                   on the final database
===========================  ====================================  ======================================

The two SPEF files are equal, because the kit has one set of extraction
rules. Each Liberty model carries the nominal conditions of its corner:
0.63 V and 100 C at ``slow`` (SS), 0.77 V and 0 C at ``fast`` (FF). Early
delays stand in the timing groups that carry an ``sdf_cond``.

Each Liberty model holds the block's derates in its setup and hold arcs,
5% on cells and nets and 10% on the SRAM macros, and no clock
uncertainty. Its clock-to-output and combinational arcs are nominal, so
the chip's 5% cell-delay derate applies to them once, and the chip
applies its own uncertainty (25, 38 or 300 ps for setup by mode, 8 ps
for hold). The models leave out exceptions with ``-to``, the
``scan_out`` bound among them, which stand in the hand-off SDC of the
mode. Each model states these margins at its head.

``make handoff-check`` reads every view back. The LEF is compared with
the GDS and the netlist (pin names, layers, rectangles and the die), each
hand-off SDC is read in a fresh timer session on the netlist and SPEF and
must give the constraints and slack of the committed SDC within 1 ps,
and each model must give the block's own port arcs within 5 ps or 3% on
eight ports.

Each hand-off SDC stands alone and sources no helper. Its variables,
branches and helper calls are resolved on the final database, and the
comments of the mode's constraints are kept, with the reason above each
exception. A port budget counts from the register clock pin that lies
nearest the mean clock arrival at both corners, which the file names
with ``-reference_pin``. Read on the final database, the hand-off SDC
gives the same slack as the committed constraints in every mode and
corner.

For release 1.4 the views are written from the final database of run
r14 into ``build/respin/handoff`` and read back there (``make
respin-checks``). ``make handoff-compare`` compares them with the views
of run r09 (release 1.0.1). The LEF abstract is equal to r09's, with no
difference of outline, pin, layer or obstruction, so the chip's
floorplan and routing over the block do not change. The Liberty models
hold the same 1,402 pins and 2,764 arcs, but their figures follow the
new placement, clock tree and repair, and they differ from r09's as
listed below.

- The largest arc moves are on clock-to-output arcs of the AHB slave
  (``ahb_hresp`` by +198.2 ps at SS, ``ahb_hrdata[15]`` by +99.1 ps at
  FF). Each port keeps its budget of section 3 (sign-off ``slack`` and
  port checks on r14).
- ``scan_out[3]`` ends a chain on a flop of the core clock, so in the
  ``full`` and ``derated`` models it is launched by ``clk_pll_a``, where
  r09's is launched by ``hclk``. Scan outputs are timed in ``shift``,
  where every chain runs on ``scan_clk``.
- Input pins carry up to 30.1 fF (``test_mode``), and 283 inputs more
  than 5 fF, because the repair placed their first buffer away from the
  pin (r09: up to 26.2 fF on ``ahb_hwdata[17]``, 204 inputs). The
  budgets include this load with the constraints' ``BUFx4_ASAP7_75t_R``
  drive, and the chip's driver must be at least that strong.

The table below gives the largest move of each model against r09's, at
a 40 ps input slew and a 4 fF load.

==============  ==================  ======================================
Model           Largest move (ps)   Pin and arc
==============  ==================  ======================================
full, SS        +198.2              ``ahb_hresp`` clock to output, fall
full, FF        +99.1               ``ahb_hrdata[15]`` clock to output
derated, SS     +198.2              ``ahb_hresp`` clock to output, fall
derated, FF     +99.1               ``ahb_hrdata[15]`` clock to output
==============  ==================  ======================================

For release 1.1 the views are written from the final database of the
walker ECO (run r10) into ``build/eco1/handoff`` and read back there,
as ``make eco-checks`` does. Its LEF abstract equals that of run r09
byte for byte. Its Liberty arcs moved from r09's by 13.7 ps (2.2%) at
most, on ``fg_rsp_valid`` in the SS models, because the ECO logic loads
the core reset synchroniser's flop, and by 6.2 ps at most in the FF
models; the minimum periods of the SS models grew by 11.1 ps. On r10 the insertion delay and
skew of section 2 are the same to 0.1 ps (``make eco-checks``), and
the flow's drop analysis in the final stage of r10 reads 1.07% on
``VDD`` and 0.97% on ``VSS`` again, as sign-off reads 1.02% and 0.96%
on both runs. The figures of sections 2 and 5 are those of r14.

7 Known limits
==============

The kit's cell LEFs carry no antenna areas, so the abstract has none,
and the chip's router cannot check antenna rules at the block's pins.
The hand-off writes them from the cells' LEF when the kit provides them.

The macros have a typical-corner Liberty only. Timing through them
carries a 10% derate, and every figure that rests on them is an
estimate.
