# ------------------------------------------------------------------
# eco_bench.mk: testbench runs on the patched RTL of ECO 1
# ------------------------------------------------------------------

BUILD  ?= build
PYTHON ?= python3

.PHONY: eco-bench eco-bench-case walker-property-eco walker-property-case-eco walker-age-eco

ECO_CONFIG_NAME := lre_eco1
ECO_CONFIG      := signoff/$(ECO_CONFIG_NAME).toml
ECO_BENCH_DIR   ?= $(BUILD)/eco_bench
ECO_BENCH_PERIOD := +period_ns=0.8333

# $(call DESIGN_FILES,DESCRIPTION,KEY): files of a design description.
# The ECO's description is written by make eco-rtl, so every list of
# it is read when a recipe runs, after its prerequisites.
DESIGN_FILES = $(shell $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
  print(" ".join(d["files"] if sys.argv[2] == "rtl" else d["bench"]["files"]))' $(1) $(2))

ECO_BENCH_FROZEN_RTL = $(call DESIGN_FILES,design.json,rtl)
ECO_BENCH_RTL        = $(call DESIGN_FILES,$(ECO_DESIGN),rtl)
ECO_BENCH_TB         = $(call DESIGN_FILES,design.json,bench)
ECO_BENCH_MODELS    := $(wildcard tb/cells/*.sv) $(wildcard model/sram/*.sv)

# Runs of release 1.0.1: those of design.json, then the extra benches
# of its sign-off configuration that use the same files
ECO_BENCH_LIST = $(PYTHON) -c 'import json, tomllib; \
  bench = json.load(open("design.json"))["bench"]; \
  extra = tomllib.load(open("signoff/lre.toml", "rb")).get("extra_bench", []); \
  runs = bench["plusargs"] + [p for b in extra if b["top"] == bench["top"] and b["files"] == bench["files"] \
                                for p in b["plusargs"]]; \
  print("\n".join(runs))'

# Every file of the ECO's description must be in the copy, and the
# copy's walker must carry the patch
ECO_BENCH_CHECK_LIST = \
  test -n "$(ECO_BENCH_RTL)" || { echo "$(1): no files in $(ECO_DESIGN)"; exit 2; }; \
  for file in $(ECO_BENCH_RTL); do \
    case $$file in $(ECO_RTL_DIR)/*) ;; *) echo "$(1): $$file of $(ECO_DESIGN) is not in $(ECO_RTL_DIR)"; exit 2 ;; esac; \
  done; \
  echo " $(ECO_BENCH_RTL) " | grep -q " $(ECO_RTL_DIR)/lre_walker.sv " || { echo "$(1): no walker in $(ECO_DESIGN)"; exit 2; }; \
  ! cmp -s rtl/lre_walker.sv $(ECO_RTL_DIR)/lre_walker.sv || { echo "$(1): $(ECO_RTL_DIR)/lre_walker.sv is not patched"; exit 2; }

# $(call ECO_BENCH_COMPARE,LOG,OTHER_LOG,DIFF): sets differ to the
# number of lines that differ once the simulator's own lines are taken
# out and the copy's folder reads as rtl/, or to -1 when a log is left
# empty
ECO_BENCH_COMPARE = \
  for log in $(1) $(2); do \
    sed 's|$(ECO_RTL_DIR)/|rtl/|g' $$log | grep -v -E '$(CHECK_SIM_TOOL_LINES)' > $$log.bench; \
  done; \
  if [ -s $(1).bench ] && [ -s $(2).bench ]; then \
    diff $(1).bench $(2).bench > $(3); differ=$$(grep -c '^[<>]' $(3)); \
  else \
    differ=-1; \
  fi

# ==================================================================
# Frozen and patched RTL, run for run
# ==================================================================

# Each run must pass on both, and the two logs must be the same
eco-bench: $(ECO_DESIGN)
	@mkdir -p $(ECO_BENCH_DIR)/frozen $(ECO_BENCH_DIR)/eco
	@$(call ECO_BENCH_CHECK_LIST,eco bench)
	@test -n "$(ECO_BENCH_FROZEN_RTL)" -a -n "$(ECO_BENCH_TB)" || { echo "eco bench: no files in design.json"; exit 2; }
	@printf '%s\n' $(ECO_BENCH_FROZEN_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/frozen/files.f
	@printf '%s\n' $(ECO_BENCH_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) > $(ECO_BENCH_DIR)/eco/files.f
	@$(ECO_BENCH_LIST) > $(ECO_BENCH_DIR)/runs.txt || { echo "eco bench: no run list"; exit 2; }
	@status=0; runs=0; failed=0; different=0; \
	while read -r plusargs; do \
	  [ -n "$$plusargs" ] || continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	  passed=1; \
	  for rtl in frozen eco; do \
	    log=$(ECO_BENCH_DIR)/$$rtl/$$name.log; \
	    $(call CHECK_SIM,$(ECO_BENCH_DIR)/$$rtl/files.f,lre_tb,$$plusargs $(ECO_BENCH_PERIOD)) > $$log 2>&1; rc=$$?; \
	    if [ $$rc -ne 0 ] || ! grep -qx 'BENCH PASS' $$log || grep -q 'BENCH FAIL' $$log; then \
	      grep -m 3 '^ERROR' $$log; echo "$$name: FAIL on the $$rtl RTL (exit $$rc), see $$log"; passed=0; \
	    fi; \
	  done; \
	  $(call ECO_BENCH_COMPARE,$(ECO_BENCH_DIR)/frozen/$$name.log,$(ECO_BENCH_DIR)/eco/$$name.log,$(ECO_BENCH_DIR)/$$name.diff); \
	  if [ $$passed -eq 0 ]; then \
	    failed=$$((failed + 1)); status=1; \
	  elif [ $$differ -eq 0 ]; then \
	    echo "$$name: pass on both, same log ($$(wc -l < $(ECO_BENCH_DIR)/eco/$$name.log.bench) lines)"; \
	  else \
	    echo "$$name: logs differ ($$differ lines), see $(ECO_BENCH_DIR)/$$name.diff"; different=$$((different + 1)); status=1; \
	  fi; \
	done < $(ECO_BENCH_DIR)/runs.txt; \
	if [ $$runs -eq 0 ]; then echo "eco bench: no runs in $(ECO_BENCH_DIR)/runs.txt"; exit 2; fi; \
	echo "eco bench: $$runs runs, $$failed failed, $$different with different logs"; exit $$status

# A log and a copy of it with one changed line must differ, and a copy
# whose simulator lines name the patched copy must not
ECO_BENCH_CASE_DIR  := $(ECO_BENCH_DIR)/case
ECO_BENCH_CASE_RUN  := +test=registers +seed=8
ECO_BENCH_CASE_EDIT := tests/cases/bench_log_one_line.sed

eco-bench-case:
	@mkdir -p $(ECO_BENCH_CASE_DIR)
	@printf '%s\n' $(ECO_BENCH_FROZEN_RTL) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) > $(ECO_BENCH_CASE_DIR)/files.f
	@dir=$(ECO_BENCH_CASE_DIR); \
	$(call CHECK_SIM,$$dir/files.f,lre_tb,$(ECO_BENCH_CASE_RUN) $(ECO_BENCH_PERIOD)) > $$dir/run.log 2>&1 \
	  || { echo "eco bench case: the run failed, see $$dir/run.log"; exit 2; }; \
	grep -q -E '$(CHECK_SIM_TOOL_LINES)' $$dir/run.log || { echo "eco bench case: the run has no simulator line"; exit 2; }; \
	sed 's|^rtl/\([a-z_]*\.sv\):[0-9]*:|$(ECO_RTL_DIR)/\1:9999:|' $$dir/run.log > $$dir/moved.log; \
	sed -f $(ECO_BENCH_CASE_EDIT) $$dir/run.log > $$dir/changed.log; \
	! cmp -s $$dir/run.log $$dir/moved.log || { echo "eco bench case: no simulator line was moved"; exit 2; }; \
	! cmp -s $$dir/run.log $$dir/changed.log || { echo "eco bench case: the edit did not apply"; exit 2; }; \
	$(call ECO_BENCH_COMPARE,$$dir/run.log,$$dir/moved.log,$$dir/moved.diff); \
	[ $$differ -eq 0 ] || { echo "eco bench case: moved simulator lines gave $$differ different lines"; exit 1; }; \
	$(call ECO_BENCH_COMPARE,$$dir/run.log,$$dir/changed.log,$$dir/changed.diff); \
	cat $$dir/changed.diff; \
	if [ $$differ -eq 2 ]; then \
	  echo "eco bench case: the changed line is reported, moved simulator lines are not"; \
	else \
	  echo "eco bench case: expected one changed line, found $$differ different lines"; exit 1; \
	fi

# ==================================================================
# Walker property and age probe on the patched RTL
# ==================================================================

WALKER_PROPERTY_ECO_DIR ?= $(BUILD)/walker_property_eco

walker-property-eco: $(ECO_DESIGN)
	@$(call ECO_BENCH_CHECK_LIST,walker property eco)
	@$(MAKE) --no-print-directory walker-property WALKER_RTL='$(ECO_BENCH_RTL)' WALKER_PROPERTY_DIR=$(WALKER_PROPERTY_ECO_DIR)

# The property's bad case on the patched RTL. No patch touches the
# intake, so the copy's intake is read from rtl/, where the case swaps
# in its faulty copy.
walker-property-case-eco: $(ECO_DESIGN)
	@$(call ECO_BENCH_CHECK_LIST,walker property case eco)
	@cmp -s rtl/lre_intake.sv $(ECO_RTL_DIR)/lre_intake.sv \
	  || { echo "walker property case eco: a patch changes the intake"; exit 2; }
	@$(MAKE) --no-print-directory walker-property-case \
	  WALKER_RTL='$(patsubst $(ECO_RTL_DIR)/lre_intake.sv,rtl/lre_intake.sv,$(ECO_BENCH_RTL))' \
	  WALKER_PROPERTY_DIR=$(WALKER_PROPERTY_ECO_DIR)

# The patched walker must pass the probe whatever signoff/pending says,
# and no row of its configuration may stand for the probe or for the
# bench checks that run it. The row of release 1.0.1 without its
# configuration's name would be read for both, so it fails here too. The ECO's sign-off must run the same probe as an extra bench.
WALKER_AGE_ECO_DIR ?= $(WALKER_AGE_DIR)/eco

walker-age-eco: $(ECO_DESIGN)
	@mkdir -p $(WALKER_AGE_ECO_DIR)
	@$(call ECO_BENCH_CHECK_LIST,walker age eco)
	@test -n "$(WALKER_AGE_BENCH)" || { echo "walker age eco: no bench files in design.json"; exit 1; }
	@test -f $(WALKER_AGE_PENDING) || { echo "walker age eco: $(WALKER_AGE_PENDING) is missing"; exit 1; }
	@$(PYTHON) -c 'import sys, tomllib; \
	  benches = tomllib.load(open(sys.argv[1], "rb")).get("extra_bench", []); \
	  sys.exit(not any(b["plusargs"] == [sys.argv[2]] and "tb/lre_walker_age_check.sv" in b["files"] for b in benches))' \
	  $(ECO_CONFIG) "$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)" \
	  || { echo "walker age eco: $(ECO_CONFIG) has no extra bench with the probe and $(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)"; exit 1; }
	@printf '%s\n' $(ECO_BENCH_RTL) $(WALKER_AGE_FILES) > $(WALKER_AGE_ECO_DIR)/files.f
	@log=$(WALKER_AGE_ECO_DIR)/probe.log; status=0; \
	$(call CHECK_SIM,$(WALKER_AGE_ECO_DIR)/files.f,lre_tb,$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)) > $$log 2>&1; rc=$$?; \
	$(call WALKER_AGE_VERDICT,$$log); \
	grep '^PROBE ' $$log; \
	rows=$$(awk '!/^#/ && NF { key = $$1; name = key; sub(/[:\/].*/, "", name); \
	  item = substr(key, length(name) + 2); gsub(/\*/, ".*", name); \
	  if (("$(ECO_CONFIG_NAME)" ~ ("^" name "$$") && item ~ /^(walker|bench|gatesim|coverage|mutants|\*)/) \
	      || key == "walker_superseding_age") print key }' $(WALKER_AGE_PENDING)); \
	if [ -n "$$rows" ]; then \
	  echo "walker age eco: $(WALKER_AGE_PENDING) lists" $$rows "for $(ECO_CONFIG_NAME)"; status=1; \
	fi; \
	if [ $$verdict = pass ] && grep -q '^PROBE superseding_age: kept number .* set to ' $$log \
	   && grep -q '^PROBE limit_candidate: candidate .* taken ' $$log; then \
	  echo "walker age eco: probe PASS"; \
	elif [ $$verdict != fail ] && grep -q '^PROBE limit_candidate: no checkpoint limit met a candidate' $$log; then \
	  echo "walker age eco: no verdict, no checkpoint limit allowed the limit case, see $$log"; \
	  [ $$status -ne 0 ] || status=2; \
	else \
	  grep -m 3 '^ERROR' $$log; echo "walker age eco: probe FAIL ($$verdict), see $$log"; status=1; \
	fi; \
	exit $$status

include tb/eco_mutants.mk
