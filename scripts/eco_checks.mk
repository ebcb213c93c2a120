# ------------------------------------------------------------------
# eco_checks.mk: gate-level bench runs and the ECO's own checks
# ------------------------------------------------------------------

# Included from the top Makefile after eco/eco.mk. The cell models, the
# simulator call and the probe's settings come from scripts/checks.mk
# and tb/walker_age.mk.

.PHONY: netlist-wrap netlist-wrap-case netlist-walker-age eco-checks

# ==================================================================
# Bench runs on a routed netlist
# ==================================================================

# The design description holds twelve runs, which sign-off's netlist
# check runs. These two run beside them on LAYOUT_DIR's routed netlist
# with the cell models of check-xreset. Status 1 is a miss, 2 a run
# without a verdict.
NETLIST_BENCH_DIR     ?= $(CHECKS)/netlist_bench
NETLIST_BENCH_NETLIST ?= $(LAYOUT_DIR)/final.v
NETLIST_WRAP_RUN      := +test=wrap +seed=13
NETLIST_MODELS         = $(CHECKS)/kit_cells.v $(GATE_MODELS) $(SRAM_MODELS)

# $(call netlist_wrap,NETLIST,DIR): sets rc to 0 on BENCH PASS, 1 on
# BENCH FAIL and 2 on a run without a verdict
netlist_wrap = mkdir -p $(2); \
  printf '%s\n' $(NETLIST_MODELS) $(1) $(CHECK_BENCH) > $(2)/wrap_files.f; \
  echo "netlist wrap: netlist $(1)"; \
  log=$(2)/wrap.log; start=$$(date +%s); \
  $(call CHECK_SIM,$(2)/wrap_files.f,lre_tb,$(NETLIST_WRAP_RUN)) > $$log 2>&1; rc=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep -E '^(STATS|ERROR)' $$log | head -10; \
  if [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -qE '^(BENCH FAIL|ERROR )' $$log; then \
    rc=0; echo "netlist wrap: PASS in $$seconds s"; \
  elif grep -qx 'BENCH FAIL' $$log; then \
    rc=1; echo "netlist wrap: FAIL in $$seconds s, see $$log"; \
  else \
    tail -5 $$log; echo "netlist wrap: no verdict (exit $$rc), see $$log"; rc=2; \
  fi

netlist-wrap: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist wrap: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@$(call netlist_wrap,$(NETLIST_BENCH_NETLIST),$(NETLIST_BENCH_DIR)); exit $$rc

# A copy of the netlist with the output of one flop of the walker's
# commit number left open must fail the run
NETLIST_WRAP_CASE     := tests/cases/netlist_open_flop.sed
NETLIST_WRAP_CASE_DIR  = $(NETLIST_BENCH_DIR)/case

netlist-wrap-case: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist wrap case: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@mkdir -p $(NETLIST_WRAP_CASE_DIR)
	@sed -f $(NETLIST_WRAP_CASE) $(NETLIST_BENCH_NETLIST) > $(NETLIST_WRAP_CASE_DIR)/open_flop.v
	@! cmp -s $(NETLIST_BENCH_NETLIST) $(NETLIST_WRAP_CASE_DIR)/open_flop.v \
	  || { echo "netlist wrap case: the edit did not apply"; exit 2; }
	@$(call netlist_wrap,$(NETLIST_WRAP_CASE_DIR)/open_flop.v,$(NETLIST_WRAP_CASE_DIR)); $(call expect_miss,netlist wrap)

# The probe binds into lre_walker, which a netlist does not hold, so the
# netlist's walker registers are given that name by
# tb/lre_netlist_walker.sv and the probe binds there unchanged. The
# frozen walker fails the probe (signoff/pending lists it), so a failure
# is expected on the flow's own layout and passes only if the checkpoint
# is seen to wait. The ECO's layout must pass (NETLIST_AGE_EXPECT=pass).
NETLIST_AGE_EXPECT ?= fail
NETLIST_AGE_TOP    := lre_netlist_walker_age_tb
NETLIST_AGE_PINS    = $(NETLIST_BENCH_DIR)/walker_pins.sv
NETLIST_AGE_FILES   = $(filter %/lre_pkg.sv,$(CHECK_RTL)) $(NETLIST_MODELS) $(NETLIST_BENCH_NETLIST) $(NETLIST_AGE_PINS) \
                      $(CHECK_BENCH) tb/lre_walker_age_check.sv tb/lre_netlist_walker.sv tb/$(NETLIST_AGE_TOP).sv

netlist-walker-age: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@case "$(NETLIST_AGE_EXPECT)" in pass|fail) ;; \
	  *) echo "netlist walker age: NETLIST_AGE_EXPECT is '$(NETLIST_AGE_EXPECT)', not pass or fail"; exit 2;; esac
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist walker age: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@mkdir -p $(NETLIST_BENCH_DIR)
	@$(PYTHON) scripts/netlist_walker_pins.py --netlist $(NETLIST_BENCH_NETLIST) --scope $(NETLIST_AGE_TOP).u_bench.dut \
	  --output $(NETLIST_AGE_PINS) || exit 2
	@printf '%s\n' $(NETLIST_AGE_FILES) > $(NETLIST_BENCH_DIR)/walker_age_files.f
	@echo "netlist walker age: netlist $(NETLIST_BENCH_NETLIST), expected to $(NETLIST_AGE_EXPECT)"
	@log=$(NETLIST_BENCH_DIR)/walker_age.log; start=$$(date +%s); \
	$(call CHECK_SIM,$(NETLIST_BENCH_DIR)/walker_age_files.f,$(NETLIST_AGE_TOP),$(WALKER_AGE_RUN) $(WALKER_AGE_PROBE)) \
	  > $$log 2>&1; rc=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	$(call WALKER_AGE_VERDICT,$$log); \
	[ $$verdict != none ] || exit 2; \
	grep '^PROBE ' $$log; \
	grep -m 3 '^ERROR' $$log; \
	grep -q '^PROBE netlist: .* forced on the QN pins ' $$log \
	  || { echo "netlist walker age: no force reached the flops, see $$log"; exit 2; }; \
	! grep -q '^PROBE limit_candidate: no checkpoint limit met a candidate' $$log \
	  || echo "netlist walker age: the run met no checkpoint limit with a candidate, which netlist-limit-candidate judges"; \
	if [ $$verdict = fail ] && [ $(NETLIST_AGE_EXPECT) = fail ]; then \
	  grep -q '^ERROR .*walker: checkpoint of head .* waits ' $$log \
	    || { echo "netlist walker age: FAIL without the checkpoint wait, see $$log"; exit 1; }; \
	  echo "netlist walker age: FAIL as expected, the checkpoint waits, in $$seconds s"; \
	elif [ $$verdict = pass ] && [ $(NETLIST_AGE_EXPECT) = pass ]; then \
	  grep -q '^PROBE superseding_age: kept number .* set to ' $$log \
	    || { echo "netlist walker age: PASS but no checkpoint set the kept number, see $$log"; exit 1; }; \
	  echo "netlist walker age: PASS in $$seconds s"; \
	else \
	  echo "netlist walker age: $$verdict, expected to $(NETLIST_AGE_EXPECT), in $$seconds s, see $$log"; exit 1; \
	fi

# The probe's limit case on a routed netlist, in the probe's own run.
# At the first checkpoint limit that allows it, the probe sets the kept
# number back behind the checkpoint's head and places a candidate, both
# forced for one clock on the flops' QN pins, and the candidate must be
# taken (section 6.4 of the specification). The case does not rest on a
# seed that meets it by timing. Status 1 is a miss, 2 a run without a
# verdict, a run that met no such limit among them.
NETLIST_LIMIT_RUN := $(WALKER_AGE_RUN) +limit_candidate
NETLIST_LIMIT_DIR  = $(NETLIST_BENCH_DIR)/limit

# $(call netlist_limit,NETLIST,DIR): sets rc to 0, 1 or 2
netlist_limit = mkdir -p $(2); \
  echo "netlist limit candidate: netlist $(1)"; \
  $(PYTHON) scripts/netlist_walker_pins.py --netlist $(1) --scope $(NETLIST_AGE_TOP).u_bench.dut \
    --output $(2)/walker_pins.sv || exit 2; \
  printf '%s\n' $(filter %/lre_pkg.sv,$(CHECK_RTL)) $(NETLIST_MODELS) $(1) $(2)/walker_pins.sv \
    $(CHECK_BENCH) tb/lre_walker_age_check.sv tb/lre_netlist_walker.sv tb/$(NETLIST_AGE_TOP).sv > $(2)/limit_files.f; \
  log=$(2)/limit.log; start=$$(date +%s); \
  $(call CHECK_SIM,$(2)/limit_files.f,$(NETLIST_AGE_TOP),$(NETLIST_LIMIT_RUN)) > $$log 2>&1; rc=$$?; \
  seconds=$$(( $$(date +%s) - start )); \
  grep '^PROBE ' $$log; grep -m 3 '^ERROR' $$log; \
  if ! grep -q '^PROBE limit_candidate: checkpoint limit of head .* met candidate ' $$log \
     || ! grep -q '^PROBE netlist: 1 forced on the QN pin of u_walker.candidate_q ' $$log; then \
    echo "netlist limit candidate: no checkpoint limit met a candidate, or no force reached the flops (exit $$rc), see $$log"; rc=2; \
  elif [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log \
       && grep -q '^PROBE limit_candidate: candidate .* taken ' $$log; then \
    rc=0; echo "netlist limit candidate: PASS, the candidate is taken at the limit, in $$seconds s"; \
  elif [ $$rc -ne 0 ] && grep -qx 'BENCH FAIL' $$log; then \
    rc=1; echo "netlist limit candidate: FAIL in $$seconds s, see $$log"; \
  else \
    tail -5 $$log; echo "netlist limit candidate: no verdict (exit $$rc), see $$log"; rc=2; \
  fi

.PHONY: netlist-limit-candidate netlist-limit-candidate-case
netlist-limit-candidate: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist limit candidate: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@$(call netlist_limit,$(NETLIST_BENCH_NETLIST),$(NETLIST_LIMIT_DIR)); exit $$rc

# A copy of the netlist whose checkpoint term reads no candidate must
# lose the candidate at the limit. The default edit ties high the
# candidate input of the ECO's AND4 cell, as the RTL mutant without
# !candidate_q. A netlist synthesized from the patched RTL, and a layout
# of it, takes tests/cases/walker_synth_candidate_ignored.sed
# (NETLIST_LIMIT_CASE=...), which does the same to the synthesized cell.
NETLIST_LIMIT_CASE    ?= tests/cases/walker_eco_netlist_candidate_ignored.sed
NETLIST_LIMIT_CASE_DIR = $(NETLIST_LIMIT_DIR)/case

netlist-limit-candidate-case: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist limit candidate case: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@test -f $(NETLIST_LIMIT_CASE) || { echo "netlist limit candidate case: no edit $(NETLIST_LIMIT_CASE)"; exit 2; }
	@mkdir -p $(NETLIST_LIMIT_CASE_DIR)
	@echo "netlist limit candidate case: $(NETLIST_LIMIT_CASE) on $(NETLIST_BENCH_NETLIST)"
	@sed -f $(NETLIST_LIMIT_CASE) $(NETLIST_BENCH_NETLIST) > $(NETLIST_LIMIT_CASE_DIR)/candidate_ignored.v
	@lines=$$(diff $(NETLIST_BENCH_NETLIST) $(NETLIST_LIMIT_CASE_DIR)/candidate_ignored.v | grep -c '^>'); \
	[ $$lines -eq 1 ] || { echo "netlist limit candidate case: the edit changed $$lines lines, not one"; exit 2; }
	@$(call netlist_limit,$(NETLIST_LIMIT_CASE_DIR)/candidate_ignored.v,$(NETLIST_LIMIT_CASE_DIR)); \
	if [ $$rc -eq 1 ] && ! grep -q '^ERROR .*walker: candidate .* was lost' $(NETLIST_LIMIT_CASE_DIR)/limit.log; then \
	  echo "netlist limit candidate case: the run failed, but not on the lost candidate"; rc=2; \
	fi; \
	$(call expect_miss,netlist limit candidate)

# ==================================================================
# Own checks of the ECO's layout
# ==================================================================

# Every own check, both bench runs and the hand-off with its read-back,
# on the ECO's folder. The bench runs take the patched RTL's design
# description, and every result is written beside the ECO's layout, so
# that the frozen design's stay as they are. The checks run whatever
# the verdict of one of them.
ECO_CHECKS_DIR    ?= $(ECO_DIR)/checks
ECO_HANDOFF_DIR   ?= $(ECO_DIR)/handoff
ECO_CHECK_SETTINGS = LAYOUT_DIR=$(ECO_PNR_DIR) CHECK_DESIGN=$(ECO_DESIGN) CHECKS=$(ECO_CHECKS_DIR) \
                     RATE_SWITCH_DIR=$(ECO_CHECKS_DIR)/rate_switch ARCS_REPORT=$(ECO_CHECKS_DIR)/arcs.rpt

# The layout check of the frozen flow (outline, keep-out, utilization,
# pins, scan order) on the ECO's routed DEF
.PHONY: eco-layout-check
eco-layout-check:
	@test -f $(ECO_PNR_DIR)/final.def || { echo "eco layout check: $(ECO_PNR_DIR)/final.def is missing"; exit 2; }
	$(CHECK_LAYOUT) --def $(ECO_PNR_DIR)/final.def --routed

# The same check on the routed DEF with one cell moved into the keep-out
# must report that cell
LAYOUT_CHECK_CASE := tests/cases/layout_cell_in_keepout.sed
.PHONY: eco-layout-check-case
eco-layout-check-case:
	@test -f $(ECO_PNR_DIR)/final.def || { echo "eco layout check case: $(ECO_PNR_DIR)/final.def is missing"; exit 2; }
	@mkdir -p $(ECO_CHECKS_DIR)
	@sed -f $(LAYOUT_CHECK_CASE) $(ECO_PNR_DIR)/final.def > $(ECO_CHECKS_DIR)/layout_case.def
	@! cmp -s $(ECO_PNR_DIR)/final.def $(ECO_CHECKS_DIR)/layout_case.def \
	  || { echo "eco layout check case: the edit did not apply"; exit 2; }
	@rc=0; $(CHECK_LAYOUT) --def $(ECO_CHECKS_DIR)/layout_case.def --routed > $(ECO_CHECKS_DIR)/layout_case.log 2>&1 || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q '^FAIL  no cell in the keep-out (1 found' $(ECO_CHECKS_DIR)/layout_case.log; then \
	  echo "eco layout check case: the cell in the keep-out is reported as expected"; \
	else \
	  tail -5 $(ECO_CHECKS_DIR)/layout_case.log; echo "eco layout check case: not reported (exit $$rc)"; exit 1; \
	fi

eco-checks:
	@for file in $(addprefix $(ECO_PNR_DIR)/,final.odb final.def final.v final.gds) $(ECO_DESIGN); do \
	  test -f $$file || { echo "eco-checks: $$file is missing"; exit 2; }; \
	done
	@status=0; \
	$(MAKE) eco-layout-check eco-layout-check-case || status=1; \
	$(MAKE) -k checks check-rate-switch check-arcs netlist-wrap netlist-walker-age netlist-limit-candidate \
	  netlist-limit-candidate-case $(ECO_CHECK_SETTINGS) \
	  NETLIST_AGE_EXPECT=pass || status=1; \
	$(MAKE) handoff handoff-check $(ECO_CHECK_SETTINGS) HANDOFF_DIR=$(ECO_HANDOFF_DIR) || status=1; \
	if [ $$status -eq 0 ]; then echo "eco-checks: PASS"; else echo "eco-checks: FAIL"; fi; \
	exit $$status
