# ------------------------------------------------------------------
# Makefile: build, test and sign-off targets of the engine
# ------------------------------------------------------------------

BUILD   ?= build
SIGNOFF ?= signoff
CONFIG  := signoff/lre.toml

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include model/murphi/model.mk
include tb/walker_property.mk
include tb/walker_age.mk
include scripts/rate_switch.mk
include eco/eco.mk
include flow/respin.mk
include scripts/eco_checks.mk
include tb/eco_bench.mk

.PHONY: all ci test bench clock-mux-bench model-test early signoff check-route check-route-case eqcheck-routed

all: test

# ==================================================================
# Tests that need only the sources
# ==================================================================

# Sign-off's own bench run: lock, design description, every run,
# coverage and mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_bench

# Clock mux on its own, at 0.1 ps resolution
CLOCK_MUX_FILES := $(wildcard tb/cells/*.sv) rtl/lre_sync.sv rtl/lre_reset_sync.sv rtl/lre_clk_gate.sv rtl/lre_clk_or.sv \
                   rtl/lre_clk_mux2.sv rtl/lre_clk_mux.sv tb/lre_clk_mux_tb.sv
CLOCK_MUX_DIR   := $(BUILD)/clock_mux

clock-mux-bench:
	rm -rf $(CLOCK_MUX_DIR) && mkdir -p $(CLOCK_MUX_DIR)
	verilator --binary --timing --timescale 1ps/100fs -j 2 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module lre_clk_mux_tb -Mdir $(CLOCK_MUX_DIR)/obj $(CLOCK_MUX_FILES) > $(CLOCK_MUX_DIR)/build.log 2>&1
	for seed in 1 2 3 4; do \
	  $(CLOCK_MUX_DIR)/obj/Vlre_clk_mux_tb +verilator+quiet +seed=$$seed > $(CLOCK_MUX_DIR)/seed$$seed.log 2>&1 \
	    || { echo "clock mux bench exited with an error at seed $$seed"; exit 1; }; \
	  grep -qx "BENCH PASS" $(CLOCK_MUX_DIR)/seed$$seed.log && ! grep -q "BENCH FAIL" $(CLOCK_MUX_DIR)/seed$$seed.log \
	    || { echo "clock mux bench failed at seed $$seed"; tail -5 $(CLOCK_MUX_DIR)/seed$$seed.log; exit 1; }; \
	done
	$(CLOCK_MUX_DIR)/obj/Vlre_clk_mux_tb +verilator+quiet +coincident > $(CLOCK_MUX_DIR)/coincident.log 2>&1 \
	  || { echo "clock mux bench exited with an error in the reversal sweep"; exit 1; }
	grep -qx "BENCH PASS" $(CLOCK_MUX_DIR)/coincident.log && ! grep -q "BENCH FAIL" $(CLOCK_MUX_DIR)/coincident.log \
	  || { echo "clock mux bench failed in the reversal sweep"; tail -5 $(CLOCK_MUX_DIR)/coincident.log; exit 1; }
	@echo "clock mux bench: 4 seeds and the reversal sweep pass"

# Reference model
model-test:
	python3 -m unittest discover -s model

test: model-test clock-mux-bench bench walker-property walker-property-case walker-age walker-age-fixed \
      eco-bench eco-bench-case walker-property-eco walker-age-eco eco-mutants

# Checks of the routed netlist and database beside those of checks.mk
checks: check-rate-switch check-arcs
check-cases: check-rate-switch-case check-arcs-case walker-property-case walker-age-fixed eco-edits-case

# ==================================================================
# Layout checks for every landing
# ==================================================================

# Constraints and taps on the placed database
early: $(PNR_DIR)/place.def
	$(SIGNOFF) run $(CONFIG) --early $(PNR_DIR)/place.def --out $(BUILD)/signoff_early

# Router markers and slack that signoff/pending does not list
check-route: $(PNR_DIR)/final.odb
	python3 scripts/check_route.py --drc $(PNR_DIR)/detailed_route_drc.rpt \
	  --scenes $(PNR_DIR)/final_scenes.rpt --pending signoff/pending

# The check must fail on a report with a negative slack
check-route-case:
	! python3 scripts/check_route.py --drc /dev/null \
	  --scenes tests/cases/route_negative_slack.rpt --pending /dev/null

# The routed netlist against the RTL
$(PNR_DIR)/final.v: $(PNR_DIR)/final.odb ;

eqcheck-routed: $(PNR_DIR)/final.v
	$(MAKE) eqcheck-netlist EQ_NETLIST=$(PNR_DIR)/final.v EQ_DIR=$(BUILD)/eqcheck_routed

# Two chains run side by side: the checks that need only the sources, and
# synthesis with the layout and its checks. Every step keeps its own
# thread count, so the layout is byte for byte the one of a serial build.
# The layout waits for synthesis, since its stages hash the netlist
# without depending on it.
CI_JOBS    ?= 6
CI_SOURCES := model-test clock-mux-bench bench walker-property walker-property-case walker-age walker-age-fixed \
              eco-bench eco-bench-case walker-property-eco walker-age-eco eco-mutants
CI_LAYOUT  := eqcheck final util util_routed check-route check-route-case eqcheck-routed early
CI_ECO     := eco-layout eco-edits-case eco-check-route eco-eqcheck eco-eqcheck-routed

.PHONY: ci-sources ci-layout

# The floorplan stage also writes the geometry that the clock-tree stage
# reads, which a parallel make must be told
$(PNR_DIR)/floorplan_geometry.tcl: $(PNR_DIR)/floorplan.odb ;

# The patched RTL is copied once, ahead of both chains. The ECO runs on
# the layout's routed database once that has passed its checks, through
# its detailed route and final netlist, whose equivalence is proven with
# the patched RTL's synthesis, and that with the patched RTL.
ci:
	$(MAKE) eco-rtl
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-sources ci-layout

ci-sources: $(CI_SOURCES)

ci-layout:
	$(MAKE) synth eco-synth eco-logic
	$(MAKE) $(CI_LAYOUT)
	$(MAKE) -j 2 --output-sync=target $(CI_ECO)

# ==================================================================
# Whole sign-off
# ==================================================================

# Every result from the sources to GDS: the frozen design's layout
# (release 1.0.1, run r09), the walker ECO on its routed database, the
# command on the ECO's configuration and the project's own checks on the
# ECO's layout. The checks run whatever the command's verdict.
ECO_CONFIG := signoff/lre_eco1.toml

signoff: synth final $(PNR_DIR)/final.gds eco-rtl eco-synth eco-logic eco-final eco-gds
	@status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/lre_eco1 -j 4 || status=1; \
	$(MAKE) -k eco-checks eco-eqcheck eco-eqcheck-routed || status=1; \
	exit $$status
