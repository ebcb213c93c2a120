.. ------------------------------------------------------------------
.. r01_trial_synthesis.rst: first synthesis at 16 slices
.. ------------------------------------------------------------------

=====================================
R01 Trial synthesis at 16 slices
=====================================

The first synthesis took the whole RTL with ``NUM_SLICES`` = 16 at
833.3 ps against the SS libraries, with registers kept by name
(commit 64619d4, netlist ``build/synth/lre_top.v``).

Its counts are below. Each unit was also synthesized alone at the same
clock to split the logic cells, since the flat netlist names only the
registers by unit.

=========================  ============  ===========
Item                       Cells         Registers
=========================  ============  ===========
whole design, no macros    107,020       26,910
one slice alone            2,386         629
16 slices                  about 38,200  10,064
intake alone               25,797        5,837
egress alone               19,981        5,489
walker, replay, registers  about 23,000  about 5,500
SLVT share                 4.4%
worst setup slack (ideal)  -118.5 ps
=========================  ============  ===========

Scan swap, the clock tree, repair and hold buffers were then expected to
add 8 to 12% at placement, which put the placed count near 116,000. Eight
two-way slices remove about 8 slices' logic and add a second compare to
each of the others, about 11,500 cells in all, which gives about 104,000.
Eight slices is therefore the value nearer the planned 85,000, and the
specification was changed to eight two-way slices (section 3).

The worst path ran from the walker's head counter to the checkpoint limit
(two 32-bit subtracts and compares in one cycle, -102 ps), and the
foreground valid input fed a 336-fanout net and an adder before any
register (-228 ps in an earlier netlist). Both were taken into the RTL
fixes that followed, with the intake's result mux and the egress's reset
forcing.
