# ------------------------------------------------------------------
# lre_eco1.toml: sign-off configuration of the walker ECO
# ------------------------------------------------------------------

# The walker ECO on the routed database of run r09 (release 1.0.1).
# The patched RTL is a copy that make writes, with its own design
# description beside it.
include = ["signoff/lre_eco1.limits.toml", "signoff/lre_setup.toml"]
design  = "build/eco1/design.json"

# The ECO's folder and the start's, for -D layout=FOLDER -D start=FOLDER
[vars]
layout = "build/eco1/pnr"
start  = "build/pnr"

[files]
synth = "build/eco1/synth/lre_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------
# Frozen layout of the start
# ------------------------------------------------------------------

# The ECO adds logic cells and their repair buffers in free sites. No
# start cell moves, and no register, port or clock tree cell changes.
# The fillers that gave way are not counted as removed cells.
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "a functional ECO on the routed database of release 1.0.1, whose layout is kept"

# ------------------------------------------------------------------
# Bench runs beyond the twelve of the design description
# ------------------------------------------------------------------

# The wrap run takes the sequence numbers across 2^32
[[extra_bench]]
top      = "lre_tb"
files    = ["tb/lre_tb_pkg.sv", "tb/lre_tb_clock_check.sv", "tb/lre_tb_port_check.sv", "tb/lre_tb_host.sv",
            "tb/lre_tb_media.sv", "tb/lre_tb_ahb.sv", "tb/lre_tb.sv"]
plusargs = ["+test=wrap +seed=13"]
timescale = "1ns/100fs"

# The walker age probe, with the plusargs of WALKER_AGE_RUN and
# WALKER_AGE_PROBE in tb/walker_age.mk. Its check is bound into
# lre_walker, which the coverage check's RTL has. The mutant check
# simulates a flattened lre_top with no walker module, where the probe
# binds to nothing and the run is the conflicts run alone, so the
# clamp's mutants are judged by make eco-mutants.
[[extra_bench]]
top      = "lre_tb"
files    = ["tb/lre_tb_pkg.sv", "tb/lre_tb_clock_check.sv", "tb/lre_tb_port_check.sv", "tb/lre_tb_host.sv",
            "tb/lre_tb_media.sv", "tb/lre_tb_ahb.sv", "tb/lre_tb.sv", "tb/lre_walker_age_check.sv"]
plusargs = ["+test=conflicts +seed=4 +period_ns=0.8333 +age_superseding=256 +age_after=2300 +limit_candidate"]
timescale = "1ns/100fs"

# ------------------------------------------------------------------
# Targets of the ECO
# ------------------------------------------------------------------

# Set from the change before the layout run. Synthesis of the patched
# RTL gives 253 cells in the changed registers' cones that the start
# lacks (flow/eco_walker.py), and the change touches 324 nets: the ECO
# logic's 191 nets, the 101 nets of the start that it reads and the 32
# former data nets. The router may take about one neighbour along with
# each touched net.
[[goal]]
figure = "cells_added"
max    = 506

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 648
