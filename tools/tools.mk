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
