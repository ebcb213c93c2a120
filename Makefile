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
include scripts/respin_checks.mk
include scripts/handoff_compare.mk
include tb/eco_bench.mk
include tb/fabric_release.mk

.PHONY: all ci test bench clock-mux-bench model-test early signoff check-route check-route-case eqcheck-routed
.PHONY: signoff-lre signoff-eco1

all: test

# ==================================================================
# Tests that need only the sources
# ==================================================================

# Sign-off's own bench run on the block's current RTL: lock, design
# description, every run, coverage and mutants
bench: eco-rtl
	$(SIGNOFF) run $(RESPIN_CONFIG) --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff_bench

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

# Tests that need only the sources, on the block's current RTL (the
# copy with every patch of eco/). The tests of the frozen RTL alone
# belong to releases 1.0.1 and 1.1 and run at their commits.
CI_SOURCES := model-test clock-mux-bench bench walker-property-eco walker-property-case-eco walker-age-eco \
              eco-mutants walker-age-respin fabric-release fabric-release-case \
              fabric-window-case

test: $(CI_SOURCES)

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
# the respin's synthesis, layout and checks. Every step keeps its own
# thread count, so the layout is byte for byte the one of a serial build.
# The layout waits for synthesis, since its stages hash the netlist
# without depending on it. Run r09's layout, the start of the
# respin's [frozen] table, is rebuilt by make signoff.
CI_JOBS    ?= 6
CI_RESPIN  := respin-placed-check respin-layout-check respin-pins-kept respin-pins-kept-case respin-check-route \
              check-route-case respin-eqcheck-routed

.PHONY: ci-sources ci-respin

# The floorplan stage also writes the geometry that the clock-tree stage
# reads, which a parallel make must be told
$(PNR_DIR)/floorplan_geometry.tcl: $(PNR_DIR)/floorplan.odb ;

# The patched RTL is copied once, ahead of both chains. From placement
# on, the early sign-off run and the proof of the patched RTL's
# synthesis go beside the layout. The routed netlist is proven equal to
# that synthesis.
ci:
	$(MAKE) eco-rtl
	$(MAKE) -j $(CI_JOBS) --output-sync=target ci-sources ci-respin

ci-sources: $(CI_SOURCES)

ci-respin:
	$(MAKE) eco-synth
	$(MAKE) respin-place
	$(MAKE) -j 3 --output-sync=target respin-final respin-early eco-eqcheck
	$(MAKE) $(CI_RESPIN)

# ==================================================================
# Whole sign-off
# ==================================================================

# RELEASE=1 applies the release bars, RECORD=1 writes the run's figures
# to runs/signoff.csv
RELEASE ?=
RECORD  ?=
SIGNOFF_FLAGS := $(if $(filter-out 0,$(RELEASE)),--release) $(if $(filter-out 0,$(RECORD)),--record)

# Layouts: the respin, which the command signs off, and the frozen
# design's (run r09), whose routed DEF is the start of [frozen] and the
# source of the respin's pin list. The two share no folder, so they are
# built side by side, each with its own thread count.
R09_BUILD     := synth final $(PNR_DIR)/final.gds
RESPIN_BUILD  := respin-gds
SIGNOFF_JOBS  ?= 10

# Own checks and proofs of the respin beside the command
SIGNOFF_CHECKS := respin-checks respin-eqcheck-routed eco-eqcheck

# Every result from the sources to GDS, the command on the respin, and
# the project's own checks and proofs of it, whatever the command's
# verdict. A failed step leaves a mark that fails the target at its
# end. The command stands on a line without a make call, so that make
# -n prints it and does not start it.
SIGNOFF_FAILED = $(BUILD)/signoff/$(1).failed

.PHONY: signoff-layouts signoff-r09 signoff-command signoff-checks

signoff:
	@mkdir -p $(BUILD)/signoff && rm -f $(call SIGNOFF_FAILED,lre_respin) $(call SIGNOFF_FAILED,checks)
	$(MAKE) signoff-layouts
	$(MAKE) -j 2 signoff-command signoff-checks
	@test ! -f $(call SIGNOFF_FAILED,lre_respin) || echo "make signoff: the command did not pass"
	@test ! -f $(call SIGNOFF_FAILED,checks) || echo "make signoff: an own check or proof failed"
	@test ! -f $(call SIGNOFF_FAILED,lre_respin) -a ! -f $(call SIGNOFF_FAILED,checks) \
	  || { echo "make signoff: FAIL"; exit 1; }
	@echo "make signoff: PASS"

signoff-layouts:
	$(MAKE) eco-rtl
	$(MAKE) -j 2 signoff-r09 $(RESPIN_BUILD)

# The layout hashes the netlist without depending on it, so synthesis
# ends before the layout starts
signoff-r09:
	$(MAKE) synth
	$(MAKE) final $(PNR_DIR)/final.gds

signoff-command:
	$(SIGNOFF) run $(RESPIN_CONFIG) --out $(BUILD)/signoff/lre_respin -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) \
	  || touch $(call SIGNOFF_FAILED,lre_respin)

signoff-checks:
	$(MAKE) -k $(SIGNOFF_CHECKS) || touch $(call SIGNOFF_FAILED,checks)

# Sign-off of releases 1.0.1 and 1.1 on their own layouts, each with
# its own checks and proofs. Their RTL keeps the AHB slave's earlier
# reset behaviour, which the testbench now fails, so these targets and
# the ECO's layout chain run at commit c64cd3f.
ECO_CONFIG := signoff/lre_eco1.toml
ECO_BUILD  := eco-rtl eco-synth eco-logic eco-final eco-gds

signoff-lre: $(R09_BUILD)
	@mkdir -p $(BUILD)/signoff && rm -f $(call SIGNOFF_FAILED,lre)
	$(SIGNOFF) run $(CONFIG) --out $(BUILD)/signoff/lre -j 4 $(SIGNOFF_FLAGS) || touch $(call SIGNOFF_FAILED,lre)
	$(MAKE) -k checks eqcheck eqcheck-routed || touch $(call SIGNOFF_FAILED,lre)
	@test ! -f $(call SIGNOFF_FAILED,lre) || { echo "make signoff-lre: FAIL"; exit 1; }

signoff-eco1: $(R09_BUILD) $(ECO_BUILD)
	@mkdir -p $(BUILD)/signoff && rm -f $(call SIGNOFF_FAILED,lre_eco1)
	$(SIGNOFF) run $(ECO_CONFIG) --out $(BUILD)/signoff/lre_eco1 -j 4 $(SIGNOFF_FLAGS) \
	  || touch $(call SIGNOFF_FAILED,lre_eco1)
	$(MAKE) -k eco-checks eco-eqcheck eco-eqcheck-routed || touch $(call SIGNOFF_FAILED,lre_eco1)
	@test ! -f $(call SIGNOFF_FAILED,lre_eco1) || { echo "make signoff-eco1: FAIL"; exit 1; }
