# ------------------------------------------------------------------
# walker_property.mk: testbench runs with the walker property bound
# ------------------------------------------------------------------

ifndef CHECK_SIM
include tools/tools.mk
endif

BUILD  ?= build
PYTHON ?= python3

.PHONY: walker-property walker-property-case

WALKER_PROPERTY_DIR ?= $(BUILD)/walker_property
WALKER_RUNS         := tb/runs.txt
WALKER_CASE_RUN     := +test=hazards +seed=3
WALKER_PERIOD       := +period_ns=0.8333

# The check is bound into the walker, so it stays out of the port-level
# bench that sign-off and the netlist runs build
WALKER_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
WALKER_BENCH  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WALKER_MODELS := $(wildcard tb/cells/*.sv) $(wildcard model/sram/*.sv)
WALKER_FILES  := $(WALKER_MODELS) $(WALKER_BENCH) tb/lre_walker_check.sv

# ==================================================================
# Every run of the testbench
# ==================================================================

# A run passes with BENCH PASS and its evaluation count. A run that
# never evaluates the property is listed, and the target fails only
# when no run evaluates it. Runs that evaluate it with a record below
# the wrap of the numbers and the tail above it are counted apart.
walker-property:
	@mkdir -p $(WALKER_PROPERTY_DIR)
	@test -n "$(WALKER_RTL)" -a -n "$(WALKER_BENCH)" || { echo "walker property: no files in design.json"; exit 2; }
	@printf '%s\n' $(WALKER_RTL) $(WALKER_FILES) > $(WALKER_PROPERTY_DIR)/files.f
	@status=0; runs=0; evaluated=0; across=0; failed=0; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  log=$(WALKER_PROPERTY_DIR)/$$name.log; \
	  $(call CHECK_SIM,$(WALKER_PROPERTY_DIR)/files.f,lre_tb,$$plusargs $(WALKER_PERIOD)) > $$log 2>&1; rc=$$?; \
	  count=$$(grep '^PROPERTY entry_before_tail' $$log); \
	  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && [ -n "$$count" ]; then \
	    echo "$$name: $${count#PROPERTY }"; \
	    echo "$$count" | grep -q 'never evaluated' || evaluated=$$((evaluated + 1)); \
	    echo "$$count" | grep -q ', [1-9][0-9]* across the wrap' && across=$$((across + 1)); \
	  else \
	    grep -m 3 '^ERROR' $$log; echo "$$name: FAIL (exit $$rc), see $$log"; failed=$$((failed + 1)); status=1; \
	  fi; \
	done < $(WALKER_RUNS); \
	if [ $$runs -eq 0 ]; then echo "walker property: no runs in $(WALKER_RUNS)"; exit 2; fi; \
	if [ $$evaluated -eq 0 ]; then echo "walker property: evaluated in no run"; status=1; fi; \
	echo "walker property: $$runs runs, $$failed failed, $$evaluated passed with the property evaluated, $$across across the wrap"; exit $$status

# ==================================================================
# Bad input
# ==================================================================

# Lookup results that name an entry one number too new put a superseding
# entry on the tail, which the property must report
WALKER_CASE_DIR    := $(WALKER_PROPERTY_DIR)/case
WALKER_CASE_INTAKE := $(WALKER_CASE_DIR)/lre_intake.sv

walker-property-case:
	@mkdir -p $(WALKER_CASE_DIR)
	@sed -f tests/cases/walker_entry_ahead.sed rtl/lre_intake.sv > $(WALKER_CASE_INTAKE)
	@! cmp -s rtl/lre_intake.sv $(WALKER_CASE_INTAKE) || { echo "walker property case: the fault did not apply"; exit 2; }
	@printf '%s\n' $(patsubst rtl/lre_intake.sv,$(WALKER_CASE_INTAKE),$(WALKER_RTL)) $(WALKER_FILES) \
	  > $(WALKER_CASE_DIR)/files.f
	@$(call CHECK_SIM,$(WALKER_CASE_DIR)/files.f,lre_tb,$(WALKER_CASE_RUN) $(WALKER_PERIOD)) \
	  > $(WALKER_CASE_DIR)/case.log 2>&1; rc=$$?; \
	grep -m 3 'walker: superseding entry' $(WALKER_CASE_DIR)/case.log; \
	if [ $$rc -ne 0 ] && grep -q 'walker: superseding entry' $(WALKER_CASE_DIR)/case.log; then \
	  echo "walker property case: failure reported as expected"; \
	else \
	  echo "walker property case: expected the property to fail, exit status $$rc"; exit 1; \
	fi
