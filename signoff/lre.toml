# ------------------------------------------------------------------
# lre.toml: sign-off configuration of the log replay engine
# ------------------------------------------------------------------

# Release 1.0.1 and its run r09. Modes, ports, macros, scan, allowances
# and crossings are the same for the walker ECO and stand in one file
include = ["signoff/lre.limits.toml", "signoff/lre_setup.toml"]
design  = "design.json"

# The layout's folder; another run's is judged with -D layout=FOLDER
[vars]
layout = "build/pnr"

[files]
synth = "build/synth/lre_top.v"
def   = "$layout/final.def"
gds   = "$layout/final.gds"

# ------------------------------------------------------------------
# Bench runs beyond the twelve of design.json
# ------------------------------------------------------------------

# The wrap run takes the sequence numbers across 2^32. The bench of
# design.json already holds the twelve runs that the bench check allows.
[[extra_bench]]
top      = "lre_tb"
files    = ["tb/lre_tb_pkg.sv", "tb/lre_tb_clock_check.sv", "tb/lre_tb_port_check.sv", "tb/lre_tb_host.sv",
            "tb/lre_tb_media.sv", "tb/lre_tb_ahb.sv", "tb/lre_tb.sv"]
plusargs = ["+test=wrap +seed=13"]
timescale = "1ns/100fs"
