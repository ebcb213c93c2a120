# ------------------------------------------------------------------
# tools.mk: commands of the installed implementation tools
# ------------------------------------------------------------------

# Tool commands
SYNTH_CMD  ?= gatesyn
PNR_CMD    ?= laypnr
SIM_CMD    ?= poppy
EQUIV_CMD  ?= eqcheck

# Thread counts, pinned so runs repeat
SYNTH_THREADS ?= 4
PNR_THREADS   ?= 4

# Synthesis and equivalence
include tools/synth.mk

# The rules above must not become the checkout's default goal
.DEFAULT_GOAL :=

# Layout pictures, drawn by the open router's viewer
OPENROAD_CMD  ?= openroad

# ------------------------------------------------------------------
# Simulation of the project checks
# ------------------------------------------------------------------

# $(call CHECK_SIM,FILE_LIST,TOP,PLUSARGS): four-state run on 2 threads.
# Netlists carry no time unit, so files without one take 1ns/1ps.
CHECK_SIM = $(SIM_CMD) sim --threads 2 --build-threads 2 --seed 1 \
            --timescale 1ns/1ps -f $(1) --top $(2) $(3)

# Lines that the simulator itself adds to a run's log: its build
# warnings, which name a source file and line
CHECK_SIM_TOOL_LINES := ^[^ ]+:[0-9]+: warning:
