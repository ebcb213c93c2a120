# ------------------------------------------------------------------
# eco_mutants.mk: mutants of the walker ECO's checkpoint clamp
# ------------------------------------------------------------------

.PHONY: eco-mutants

ECO_MUTANTS_DIR ?= $(BUILD)/eco_mutants
ECO_MUTANT_CASE := tests/cases/walker_eco_

# Each mutant must be killed by the age probe or by a bench run, except
# those that change no output at any port. These are argued in the
# testbench notes and must survive, or the argument is wrong.
ECO_MUTANTS            := condition_inverted candidate_dropped at_or_behind ahead head head_less_two no_assignment
ECO_MUTANTS_EQUIVALENT := at_or_behind head head_less_two

# $(call ECO_MUTANT_PASSED,LOG): a run passed when it exits 0 with
# BENCH PASS and no BENCH FAIL
ECO_MUTANT_PASSED = [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1)

eco-mutants: $(ECO_DESIGN)
	@mkdir -p $(ECO_MUTANTS_DIR)
	@$(call ECO_BENCH_CHECK_LIST,eco mutants)
	@$(ECO_BENCH_LIST) > $(ECO_MUTANTS_DIR)/runs.txt || { echo "eco mutants: no run list"; exit 2; }
	@[ -s $(ECO_MUTANTS_DIR)/runs.txt ] || { echo "eco mutants: no runs"; exit 2; }
	@status=0; killed=0; equivalent=0; \
	for mutant in none $(ECO_MUTANTS); do \
	  dir=$(ECO_MUTANTS_DIR)/$$mutant; mkdir -p $$dir; \
	  if [ $$mutant = none ]; then \
	    cp $(ECO_RTL_DIR)/lre_walker.sv $$dir/lre_walker.sv; \
	  else \
	    sed -f $(ECO_MUTANT_CASE)$$mutant.sed $(ECO_RTL_DIR)/lre_walker.sv > $$dir/lre_walker.sv; \
	    lines=$$(diff $(ECO_RTL_DIR)/lre_walker.sv $$dir/lre_walker.sv | grep -c '^[<>]'); \
	    [ $$lines -ge 1 ] && [ $$lines -le 2 ] || { echo "$$mutant: the mutant changed $$lines lines"; status=1; continue; }; \
	  fi; \
	  walker=$$dir/lre_walker.sv; \
	  printf '%s\n' $(patsubst $(ECO_RTL_DIR)/lre_walker.sv,$$walker,$(ECO_BENCH_RTL)) $(ECO_BENCH_MODELS) $(ECO_BENCH_TB) \
	    > $$dir/bench.f; \
	  printf '%s\n' $(patsubst $(ECO_RTL_DIR)/lre_walker.sv,$$walker,$(ECO_BENCH_RTL)) $(WALKER_AGE_FILES) > $$dir/probe.f; \
	  grep -qx "$$walker" $$dir/bench.f || { echo "$$mutant: no walker in the file list"; status=1; continue; }; \
	  caught=""; \
	  log=$$dir/probe.log; \
	  $(call CHECK_SIM,$$dir/probe.f,lre_tb,$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)) > $$log 2>&1; rc=$$?; \
	  $(call ECO_MUTANT_PASSED,$$log) || caught="probe"; \
	  while read -r plusargs; do \
	    [ -n "$$plusargs" ] || continue; \
	    name=$$(echo "$$plusargs" | sed 's/^+//; s/ +/,/g'); \
	    log=$$dir/$$name.log; \
	    $(call CHECK_SIM,$$dir/bench.f,lre_tb,$$plusargs $(ECO_BENCH_PERIOD)) > $$log 2>&1; rc=$$?; \
	    $(call ECO_MUTANT_PASSED,$$log) || caught="$$caught $$name"; \
	  done < $(ECO_MUTANTS_DIR)/runs.txt; \
	  case " $(ECO_MUTANTS_EQUIVALENT) " in *" $$mutant "*) expected=survive ;; *) expected=kill ;; esac; \
	  [ $$mutant != none ] || expected=pass; \
	  if [ -n "$$caught" ]; then \
	    grep -h -m 1 '^ERROR' $$dir/*.log | head -n 2; \
	    echo "$$mutant: killed by $${caught# }"; \
	    [ $$expected = kill ] && killed=$$((killed + 1)) || { echo "$$mutant: expected to $$expected"; status=1; }; \
	  else \
	    echo "$$mutant: every run passes"; \
	    [ $$expected = kill ] && { echo "$$mutant: expected to be killed"; status=1; }; \
	    [ $$expected = survive ] && equivalent=$$((equivalent + 1)); \
	  fi; \
	done; \
	echo "eco mutants: $$killed killed, $$equivalent equivalent that pass every run, of $(words $(ECO_MUTANTS))"; \
	exit $$status
