# ------------------------------------------------------------------
# walker_age.mk: aged superseding number probe of the walker
# ------------------------------------------------------------------

ifndef CHECK_SIM
include tools/tools.mk
endif

BUILD  ?= build
PYTHON ?= python3

.PHONY: walker-age walker-age-fixed

WALKER_AGE_DIR     ?= $(BUILD)/walker_age
WALKER_AGE_KEY     := lre/walker_superseding_age
WALKER_AGE_PENDING := signoff/pending

# The conflicts run has no superseded record after its 2295th header,
# so the forced number ages with nothing to replace it and the log
# still takes more than K + LOG_SIZE (256 + 1024) headers after it.
# Before that, at its second checkpoint limit (about 1.25 us), the probe
# sets the kept number back behind the head and places a candidate,
# which must be taken.
WALKER_AGE_RUN   := +test=conflicts +seed=4 +period_ns=0.8333
WALKER_AGE_PROBE := +age_superseding=256 +age_after=2300 +limit_candidate

WALKER_AGE_RTL    := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
WALKER_AGE_BENCH  := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
WALKER_AGE_MODELS := $(wildcard tb/cells/*.sv) $(wildcard model/sram/*.sv)
WALKER_AGE_FILES  := $(WALKER_AGE_MODELS) $(WALKER_AGE_BENCH) tb/lre_walker_age_check.sv

# $(call WALKER_AGE_VERDICT,LOG): sets verdict to pass, fail or none.
# A run without the forced state, or whose forced number a candidate
# replaced before it aged, has no verdict.
WALKER_AGE_VERDICT = \
  verdict=none; \
  if ! grep -q '^PROBE superseding_age: forced ' $(1); then \
    echo "walker age: the probe never forced the kept number, see $(1)"; \
  elif grep -q '^PROBE superseding_age: forced number replaced' $(1); then \
    grep '^PROBE superseding_age: forced number replaced' $(1); \
    echo "walker age: a superseded record replaced the number before it aged, see $(1)"; \
  elif [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then \
    verdict=pass; \
  elif [ $$rc -ne 0 ] && grep -qx 'BENCH FAIL' $(1); then \
    verdict=fail; \
  else \
    echo "walker age: no verdict (exit $$rc), see $(1)"; \
  fi

# ==================================================================
# RTL of the design description
# ==================================================================

# The frozen walker of release 1.0.1 fails this probe, so a failure
# passes only while signoff/pending lists it under the key of that
# configuration
walker-age:
	@mkdir -p $(WALKER_AGE_DIR)
	@test -n "$(WALKER_AGE_RTL)" -a -n "$(WALKER_AGE_BENCH)" || { echo "walker age: no files in design.json"; exit 1; }
	@test -f $(WALKER_AGE_PENDING) || { echo "walker age: $(WALKER_AGE_PENDING) is missing"; exit 1; }
	@printf '%s\n' $(WALKER_AGE_RTL) $(WALKER_AGE_FILES) > $(WALKER_AGE_DIR)/files.f
	@log=$(WALKER_AGE_DIR)/probe.log; \
	$(call CHECK_SIM,$(WALKER_AGE_DIR)/files.f,lre_tb,$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)) > $$log 2>&1; rc=$$?; \
	$(call WALKER_AGE_VERDICT,$$log); \
	[ $$verdict != none ] || exit 1; \
	listed=0; \
	awk '$$1 == "$(WALKER_AGE_KEY)" { found = 1 } END { exit !found }' $(WALKER_AGE_PENDING) && listed=1; \
	grep '^PROBE superseding_age' $$log; \
	if [ $$verdict = fail ]; then \
	  grep -m 3 '^ERROR' $$log; \
	  if [ $$listed -eq 1 ]; then \
	    echo "walker age: FAIL, listed in $(WALKER_AGE_PENDING) as $(WALKER_AGE_KEY)"; \
	  else \
	    echo "walker age: FAIL, not listed in $(WALKER_AGE_PENDING), see $$log"; exit 1; \
	  fi; \
	elif [ $$listed -eq 1 ]; then \
	  echo "walker age: PASS, so the row $(WALKER_AGE_KEY) must be removed from $(WALKER_AGE_PENDING)"; exit 1; \
	else \
	  echo "walker age: PASS"; \
	fi

# ==================================================================
# Walker with the kept number dropped at each checkpoint
# ==================================================================

WALKER_AGE_FIX          := tests/cases/walker_superseding_clamp.sed
WALKER_AGE_FIXED_DIR    := $(WALKER_AGE_DIR)/fixed
WALKER_AGE_FIXED_WALKER := $(WALKER_AGE_FIXED_DIR)/lre_walker.sv

walker-age-fixed:
	@mkdir -p $(WALKER_AGE_FIXED_DIR)
	@test -n "$(WALKER_AGE_RTL)" -a -n "$(WALKER_AGE_BENCH)" || { echo "walker age: no files in design.json"; exit 1; }
	@sed -f $(WALKER_AGE_FIX) rtl/lre_walker.sv > $(WALKER_AGE_FIXED_WALKER)
	@! cmp -s rtl/lre_walker.sv $(WALKER_AGE_FIXED_WALKER) || { echo "walker age: the fix did not apply"; exit 1; }
	@printf '%s\n' $(patsubst rtl/lre_walker.sv,$(WALKER_AGE_FIXED_WALKER),$(WALKER_AGE_RTL)) $(WALKER_AGE_FILES) \
	  > $(WALKER_AGE_FIXED_DIR)/files.f
	@grep -qx '$(WALKER_AGE_FIXED_WALKER)' $(WALKER_AGE_FIXED_DIR)/files.f || { echo "walker age: no walker in design.json"; exit 1; }
	@log=$(WALKER_AGE_FIXED_DIR)/probe.log; \
	$(call CHECK_SIM,$(WALKER_AGE_FIXED_DIR)/files.f,lre_tb,$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)) > $$log 2>&1; rc=$$?; \
	$(call WALKER_AGE_VERDICT,$$log); \
	grep '^PROBE superseding_age' $$log; \
	if [ $$verdict = pass ] && grep -q '^PROBE superseding_age: kept number .* set to ' $$log; then \
	  echo "walker age fixed: PASS"; \
	else \
	  grep -m 3 '^ERROR' $$log; echo "walker age fixed: FAIL ($$verdict), see $$log"; exit 1; \
	fi
