# ------------------------------------------------------------------
# checks.mk: project checks beside the sign-off command
# ------------------------------------------------------------------

# Included from the top Makefile after tools/tools.mk. Each check exits
# nonzero on a miss and when it cannot run. Each *-case target runs its
# check on the bad input kept in tests/cases/ and passes only if the
# check reports a miss there.

ifndef CHECK_SIM
include tools/tools.mk
endif

BUILD      ?= build
PNR_DIR    ?= $(BUILD)/pnr
LAYOUT_DIR ?= $(PNR_DIR)
CHECKS     := $(BUILD)/checks
PYTHON     ?= python3
YOSYS      ?= yosys
LIB_DIR    := $(FLOW_HOME)/platforms/asap7/lib/NLDM

.PHONY: checks check-clock-tree check-slvt check-scan check-xreset check-port-rates
.PHONY: check-cases check-clock-tree-case check-slvt-case check-scan-case
.PHONY: check-xreset-case check-port-rates-case

checks: check-clock-tree check-slvt check-scan check-xreset check-port-rates

check-cases: check-clock-tree-case check-slvt-case check-scan-case check-xreset-case \
             check-port-rates-case

# Fails with status 1 on a miss, and with status 2 when it cannot run
expect_miss = if [ $$rc -eq 1 ]; then echo "$(1): miss reported as expected"; \
              else echo "$(1): expected a miss, exit status $$rc"; exit 1; fi

# ==================================================================
# Cell models
# ==================================================================

# Cells come from the kit's Liberty. Every flop gets 10 ps from clock
# to output, because the clock buffers have no delay and would
# otherwise let a flop see its neighbour's new value in the same edge.
# The Liberty reader leaves clock gates empty, so their models come
# from tb/cells.
KIT_LIBS := $(foreach vt,RVT LVT SLVT,\
              $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
              $(wildcard $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_*.lib))
GATE_MODELS := $(wildcard tb/cells/ICG*.sv) $(CHECKS)/gate_models_vt.v
RTL_MODELS  := $(wildcard tb/cells/*.sv)
SRAM_MODELS := $(wildcard model/sram/*.sv)

$(CHECKS)/kit_cells.v:
	@mkdir -p $(CHECKS)
	@test $(words $(KIT_LIBS)) -eq 15 || { echo "kit cells: found $(words $(KIT_LIBS)) of 15 SS libraries"; exit 2; }
	$(YOSYS) -q -p "$(foreach lib,$(KIT_LIBS),read_liberty -ignore_miss_func -ignore_miss_dir $(lib);) \
	  write_verilog -noattr $(CHECKS)/kit_cells_plain.v" > $(CHECKS)/kit_cells.log 2>&1 \
	  || { tail -20 $(CHECKS)/kit_cells.log; exit 2; }
	sed 's/ <= / <= #0.01 /' $(CHECKS)/kit_cells_plain.v > $@

# The layout may take a clock gate of any threshold voltage (the clock
# mux gates are SLVT), so the gate models are copied for LVT and SLVT
$(CHECKS)/gate_models_vt.v: $(wildcard tb/cells/ICG*_R.sv)
	@mkdir -p $(CHECKS)
	@test -n "$^" || { echo "gate models: none in tb/cells"; exit 2; }
	for flavor in L SL; do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavor/" $^; done > $@

# ==================================================================
# Clock tree insertion delay, skew and phases
# ==================================================================

CLOCK_DEF     ?= $(LAYOUT_DIR)/final.def
CLOCK_SPEF    ?=
CLOCK_MODES   := full derated shift
CLOCK_CORNERS := slow fast
CLOCK_REPORT  := $(CHECKS)/clock_report.txt

# One session reads every mode at both corners and extracts the routed
# clock nets, unless CLOCK_SPEF names the layout's parasitics.
# $(call clock_tree,DEF,LOG,SETTINGS)
clock_tree = CLOCK_DEF=$(1) CLOCK_SPEF=$(CLOCK_SPEF) CLOCK_THREADS=4 $(3) \
             $(OPENROAD_CMD) -exit scripts/check_clock_tree.tcl > $(2) 2>&1; rc=$$?; \
             if grep -q '^Core clock tree' $(2); then sed -n '/^Core clock tree/,$$p' $(2); else tail -20 $(2); fi

clock_settings = CLOCK_MODES="$(CLOCK_MODES)" CLOCK_CORNERS="$(CLOCK_CORNERS)" \
                 CLOCK_TABLES="tree balance phases" CLOCK_REPORT=$(CLOCK_REPORT)

check-clock-tree:
	@mkdir -p $(CHECKS)
	@$(call clock_tree,$(CLOCK_DEF),$(CHECKS)/clock_tree.log,$(clock_settings)); exit $$rc

# The same session, writing its tables to CLOCK_REPORT. A miss shows in
# the tables and fails only the check.
.PHONY: clock-report
clock-report:
	@mkdir -p $(CHECKS)
	@rm -f $(CLOCK_REPORT)
	@$(call clock_tree,$(CLOCK_DEF),$(CHECKS)/clock_report.log,$(clock_settings)) > /dev/null; \
	grep '^check_clock_tree:' $(CHECKS)/clock_report.log; \
	if [ $$rc -gt 1 ] || [ ! -s $(CLOCK_REPORT) ]; then echo "clock report: not written"; exit 2; fi; \
	echo "clock report: $(CLOCK_REPORT)"

# The case layout is not routed, so its wires are estimated
check-clock-tree-case:
	@mkdir -p $(CHECKS)
	@$(call clock_tree,tests/cases/clock_tree_long_branch.def,$(CHECKS)/clock_tree_case.log,\
	  CLOCK_MODES=full CLOCK_SDC=tests/cases/clock_tree_long_branch.sdc CLOCK_SPEF= CLOCK_PARASITICS=placement); \
	grep -q '^check_clock_tree: FAIL' $(CHECKS)/clock_tree_case.log || rc=2; \
	$(call expect_miss,check_clock_tree)

# ==================================================================
# SLVT share
# ==================================================================

# The synthesized netlist stands in only for the flow's own folder
# before it reaches the final stage. Another folder without a final DEF
# cannot be judged.
SLVT_INPUT ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) \
                $(if $(filter $(PNR_DIR),$(LAYOUT_DIR)),$(BUILD)/synth/lre_top.v,$(LAYOUT_DIR)/final.def))

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(SLVT_INPUT)

check-slvt-case:
	@$(PYTHON) scripts/check_slvt.py tests/cases/slvt_heavy.def; rc=$$?; $(call expect_miss,check_slvt)

# ==================================================================
# Scan shift through every chain
# ==================================================================

# An ECO that adds no register keeps the chains of the layout it
# started from and writes no map, so a folder without one is traced
# against the flow's own map. The trace fails if they differ.
SCAN_DEF ?= $(firstword $(wildcard $(LAYOUT_DIR)/final.def) $(LAYOUT_DIR)/scan_stitch.def)
SCAN_MAP ?= $(firstword $(wildcard $(LAYOUT_DIR)/scan_chains.txt) $(PNR_DIR)/scan_chains.txt)

# $(call scan_shift,NETLIST,MAP,FILES,NAME): trace, then shift. The
# status is the worse of the two steps.
scan_shift = rc=0; rm -f $(CHECKS)/$(4)_lengths.f; \
  $(PYTHON) scripts/check_scan.py trace $(1) $(2) $(CHECKS)/$(4)_lengths.f; \
  step=$$?; [ $$step -le $$rc ] || rc=$$step; \
  printf '%s\n' $(3) tb/lre_scan_tb.sv > $(CHECKS)/$(4)_files.f; \
  $(call CHECK_SIM,$(CHECKS)/$(4)_files.f,lre_scan_tb,$$(cat $(CHECKS)/$(4)_lengths.f)) \
    > $(CHECKS)/$(4)_sim.log 2>&1; \
  $(PYTHON) scripts/check_scan.py judge $(CHECKS)/$(4)_sim.log $(CHECKS)/$(4)_lengths.f; \
  step=$$?; [ $$step -le $$rc ] || rc=$$step

SCAN_FILES      = $(CHECKS)/kit_cells.v $(GATE_MODELS) $(SRAM_MODELS) $(CHECKS)/scan_netlist.v
SCAN_CASE_FILES = $(CHECKS)/kit_cells.v tests/cases/scan_chain_broken.v

check-scan: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$(CHECKS)/scan_netlist.v \
	  $(OPENROAD_CMD) -exit scripts/write_netlist.tcl > $(CHECKS)/scan_netlist.log 2>&1 \
	  || { tail -20 $(CHECKS)/scan_netlist.log; exit 2; }
	@$(call scan_shift,$(CHECKS)/scan_netlist.v,$(SCAN_MAP),$(SCAN_FILES),scan); exit $$rc

# A map that misses a flop, and one that names a flop the netlist lacks
check-scan-case: $(CHECKS)/kit_cells.v
	@$(PYTHON) scripts/check_scan.py trace tests/cases/scan_chain_broken.v tests/cases/scan_chain_short.map \
	  $(CHECKS)/scan_case_short_lengths.f; rc=$$?; $(call expect_miss,check_scan trace)
	@$(PYTHON) scripts/check_scan.py trace tests/cases/scan_chain_broken.v tests/cases/scan_chain_unmatched.map \
	  $(CHECKS)/scan_case_unmatched_lengths.f > $(CHECKS)/scan_case_unmatched.log; rc=$$?; \
	grep FAIL $(CHECKS)/scan_case_unmatched.log; \
	grep -q 'not in the netlist' $(CHECKS)/scan_case_unmatched.log || rc=0; $(call expect_miss,check_scan names)
	@$(call scan_shift,tests/cases/scan_chain_broken.v,tests/cases/scan_chain_broken.map,$(SCAN_CASE_FILES),scan_case); \
	$(call expect_miss,check_scan shift)

# ==================================================================
# Four-state reset check
# ==================================================================

# The routed netlist of the layout being judged. Without it the check
# cannot run, and no other netlist stands in.
XRESET_NETLIST ?= $(LAYOUT_DIR)/final.v
CHECK_DESIGN   ?= design.json
CHECK_RTL      := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["files"]))')
XRESET_FILES    = $(CHECKS)/kit_cells.v $(GATE_MODELS) $(SRAM_MODELS) $(XRESET_NETLIST)

# $(call xreset,FILES,NAME,PLUSARGS)
xreset = printf '%s\n' $(1) tb/lre_xreset_tb.sv > $(CHECKS)/$(2)_files.f; \
  $(call CHECK_SIM,$(CHECKS)/$(2)_files.f,lre_xreset_tb,$(3)) > $(CHECKS)/$(2).log 2>&1; rc=$$?; \
  grep '^XRESET' $(CHECKS)/$(2).log | head -30; \
  if [ $$rc -eq 0 ] && ! grep -q '^XRESET PASS' $(CHECKS)/$(2).log; then \
    tail -20 $(CHECKS)/$(2).log; echo "check_xreset: no verdict in $(CHECKS)/$(2).log"; rc=2; fi; \
  if [ $$rc -ne 0 ] && ! grep -q 'XRESET FAIL' $(CHECKS)/$(2).log; then \
    tail -20 $(CHECKS)/$(2).log; echo "check_xreset: the run ended without a verdict"; rc=2; fi

# Once at each rate
check-xreset: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s "$(XRESET_NETLIST)" || { echo "check_xreset: no netlist $(XRESET_NETLIST)"; exit 2; }
	@echo "check_xreset: netlist $(XRESET_NETLIST)"
	@status=0; for rate in full derated; do \
	  echo "check_xreset: $$rate rate"; \
	  $(call xreset,$(XRESET_FILES),xreset_$${rate},$$([ $$rate = full ] || echo +derated)); \
	  [ $$rc -eq 0 ] || status=$$rc; \
	done; exit $$status

check-xreset-case:
	@mkdir -p $(CHECKS)
	@$(call xreset,tests/cases/xreset_unreset.v,xreset_case); $(call expect_miss,check_xreset)

# ==================================================================
# Data port rates in a read stream
# ==================================================================

# The testbench's read_stream run gives the four port rates and its
# workload run the media rate
CHECK_BENCH    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(CHECK_DESIGN)"))["bench"]["files"]))')
PORT_RATE_LOGS ?= $(CHECKS)/bench_read_stream.log $(CHECKS)/bench_workload.log

.PHONY: check-bench-run
check-bench-run:

$(CHECKS)/bench_%.log: check-bench-run
	@mkdir -p $(CHECKS)
	@printf '%s\n' $(CHECK_RTL) $(RTL_MODELS) $(SRAM_MODELS) $(CHECK_BENCH) > $(CHECKS)/bench_files.f
	-@$(call CHECK_SIM,$(CHECKS)/bench_files.f,lre_tb,+test=$* +seed=1) > $@ 2>&1
	@tail -1 $@

check-port-rates: $(PORT_RATE_LOGS)
	$(PYTHON) scripts/check_port_rates.py $(PORT_RATE_LOGS)

check-port-rates-case:
	@$(PYTHON) scripts/check_port_rates.py tests/cases/port_rates_short.log; rc=$$?; \
	$(call expect_miss,check_port_rates)
