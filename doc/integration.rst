.. ------------------------------------------------------------------
.. integration.rst: notes for chip integration of the engine
.. ------------------------------------------------------------------

=====================================
curlew-lre integration notes
=====================================

1 Placement at the chip
=======================

The engine is one flat hard block, ``lre``, with top module ``lre_top``.
A chip holds two copies, one beside each media channel. The block's PLL
pair sits in the keep-out at the block's southwest corner, so that the
clock pins on the west edge, just above the keep-out, are the nearest
pins to the PLL outputs. The foreground ports face the host path on the
north edge, the media ports face the channel on the south edge, and the
AHB and scan ports face the fabric on the east edge.

The block's supply pins are its straps on M7 to M9. Signals use M1 to
M7, so the chip can route over the block on M8 and M9 only with supply.
The keep-out holds no cells and no routing below M6.

2 Clocks
========

2.1 Clock pins
--------------

``clk_pll_a`` and ``clk_pll_b`` come straight from the PLL pair, ``hclk``
from the fabric and ``scan_clk`` from the tester. The constraints assume a
``BUFx8_ASAP7_75t_R`` drive on each clock pin. Insertion delay inside the
block is at most 380 ps from the PLL pins in both functional modes.

2.2 Forwarded core clock
------------------------

``core_clk_out`` carries the engine's core clock, after its glitch-free
mux, to the neighbours on the foreground and media ports. The neighbours
must take their clock from this pin, not from the PLLs, because only the
engine knows when its mux switches. The block's tree balances the pin
with the port registers, so the neighbours' tree starts from the mean
clock arrival that the port budgets count from. The constraints load the
pin with 10 fF.

2.3 Rate switching
------------------

A rate switch stops the core clock for several cycles. Firmware or the
thermal controller drains the engine first: no foreground request is
offered, every read has returned and ``STATUS.WALK_EMPTY`` is set, or the
walk is stopped with ``PACE`` = 0. It then changes ``rate_sel``, which may
be driven from any clock domain. The clock returns within 10 ns. A
reversal of ``rate_sel`` during a hand-over is safe.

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

Each reset is low active, may be asserted at any time and must be held
low for at least 40 ns with the clocks of its domain running.
``clk_rst_n`` is released only once both PLLs run. The register port
answers with ERROR while the core is in reset and for up to four ``hclk``
cycles after the core's reset synchronizer releases.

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

Static IR drop is at most 2% of the supply on each rail inside the
block at the full-rate workload. The block is one flat level, so this
budget is the block's own; the chip's grid above the straps needs its own
share of the drop at the chip level. The macro powers used in analysis
are 4, 5 and 7 mW for each 128x64, 256x64 and 64x256 macro at full rate,
which are estimates.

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
``lre_top_CORNER.spef``      extracted parasitics of the routed    one extraction with the kit's rules,
                             nets                                  written for ``slow`` and ``fast``
``lre_top_MODE_CORNER.lib``  timing model of one mode at one       model writer in a session with only
                             corner                                that corner loaded, from the mode's
                                                                   SDC without ``set_driving_cell``
``sdc/lre_MODE.sdc``         constraints of one mode               the committed constraints expanded
                                                                   on the final database
===========================  ====================================  ======================================

The two SPEF files are equal, because the kit has one set of extraction
rules. Each Liberty model carries the nominal conditions of its corner:
0.63 V and 100 C at ``slow`` (SS), 0.77 V and 0 C at ``fast`` (FF). The
models are written with the block's derates in place. Early delays stand
in the timing groups that carry an ``sdf_cond``.

Each hand-off SDC stands alone and sources no helper. Its variables,
branches and helper calls are resolved on the final database, and the
comments of the mode's constraints are kept, with the reason above each
exception. A port budget counts from the register clock pin that lies
nearest the mean clock arrival at both corners, which the file names
with ``-reference_pin``. Read on the final database, the hand-off SDC
gives the same slack as the committed constraints in every mode and
corner.

7 Known limits
==============

The macros have a typical-corner Liberty only. Timing through them
carries a 10% derate, and every figure that rests on them is an
estimate.
