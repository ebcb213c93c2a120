# ------------------------------------------------------------------
# lre_respin.toml: sign-off configuration of the respin
# ------------------------------------------------------------------

# The patched RTL's synthesis through the whole flow on the floorplan
# and signal pins of run r09 (release 1.0.1). The patched RTL is a copy
# with every patch of eco/ that make writes, with its own design
# description beside it.
include = ["signoff/lre_respin.limits.toml", "signoff/lre_setup.toml"]
name    = "lre_respin"
design  = "build/eco1/design.json"

# The respin's folder and the start's, for -D layout=FOLDER -D start=FOLDER
[vars]
layout = "build/respin"
start  = "build/pnr"

[files]
synth = "build/eco1/synth/lre_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------
# Frozen abstract of the start
# ------------------------------------------------------------------

# Cells, wires and the clock tree are new. Only what chip integration
# sees of the block is held to release 1.0.1.
[frozen]
start  = "$start/final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the revision keeps the block's abstract of release 1.0.1: its ports, pin shapes, pin order and outline"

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

# The AHB slave around the fabric reset, on a bus whose HREADY is high
# while no data phase is pending. The design description holds twelve
# runs, the most that sign-off takes there.
[[extra_bench]]
top      = "lre_tb"
files    = ["tb/lre_tb_pkg.sv", "tb/lre_tb_clock_check.sv", "tb/lre_tb_port_check.sv", "tb/lre_tb_host.sv",
            "tb/lre_tb_media.sv", "tb/lre_tb_ahb.sv", "tb/lre_tb.sv"]
plusargs = ["+test=fabric_release +seed=14", "+test=fabric_reset +seed=15", "+test=fabric_reassert +seed=16"]
timescale = "1ns/100fs"
