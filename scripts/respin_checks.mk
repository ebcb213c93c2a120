# ------------------------------------------------------------------
# respin_checks.mk: own checks and proofs of the respin's layout
# ------------------------------------------------------------------

# Included from the top Makefile after scripts/eco_checks.mk. No rule
# here names a file of RESPIN_DIR as a prerequisite, so that a check
# never starts a layout stage. Results go to RESPIN_CHECKS_DIR and the
# hand-off views to RESPIN_HANDOFF_DIR, beside the respin's layout.
RESPIN_CHECKS_DIR     ?= $(RESPIN_DIR)/checks
RESPIN_HANDOFF_DIR    ?= $(RESPIN_DIR)/handoff
RESPIN_CHECK_SETTINGS  = LAYOUT_DIR=$(RESPIN_DIR) PNR_NETLIST=$(RESPIN_NETLIST) CHECK_DESIGN=$(ECO_DESIGN) \
                         CHECKS=$(RESPIN_CHECKS_DIR) RATE_SWITCH_DIR=$(RESPIN_CHECKS_DIR)/rate_switch \
                         ARCS_REPORT=$(RESPIN_CHECKS_DIR)/arcs.rpt

.PHONY: respin-layout-check respin-layout-check-case respin-placed-check respin-check-route
.PHONY: respin-early walker-age-respin respin-eqcheck-routed respin-checks

# ==================================================================
# Layout checks
# ==================================================================

# The frozen flow's check (outline, keep-out, utilization, pins, scan
# order) on the placed and on the routed DEF
respin-placed-check:
	@test -f $(RESPIN_DIR)/place.def || { echo "respin placed check: $(RESPIN_DIR)/place.def is missing"; exit 2; }
	$(CHECK_LAYOUT) --def $(RESPIN_DIR)/place.def

respin-layout-check:
	@test -f $(RESPIN_DIR)/final.def || { echo "respin layout check: $(RESPIN_DIR)/final.def is missing"; exit 2; }
	$(CHECK_LAYOUT) --def $(RESPIN_DIR)/final.def --routed

# The routed DEF with one cell moved into the keep-out must be reported
respin-layout-check-case:
	@test -f $(RESPIN_DIR)/final.def || { echo "respin layout check case: $(RESPIN_DIR)/final.def is missing"; exit 2; }
	@mkdir -p $(RESPIN_CHECKS_DIR)
	@sed -f $(LAYOUT_CHECK_CASE) $(RESPIN_DIR)/final.def > $(RESPIN_CHECKS_DIR)/layout_case.def
	@! cmp -s $(RESPIN_DIR)/final.def $(RESPIN_CHECKS_DIR)/layout_case.def \
	  || { echo "respin layout check case: the edit did not apply"; exit 2; }
	@rc=0; $(CHECK_LAYOUT) --def $(RESPIN_CHECKS_DIR)/layout_case.def --routed > $(RESPIN_CHECKS_DIR)/layout_case.log 2>&1 \
	  || rc=$$?; \
	if [ $$rc -eq 1 ] && grep -q '^FAIL  no cell in the keep-out (1 found' $(RESPIN_CHECKS_DIR)/layout_case.log; then \
	  echo "respin layout check case: the cell in the keep-out is reported as expected"; \
	else \
	  tail -5 $(RESPIN_CHECKS_DIR)/layout_case.log; echo "respin layout check case: not reported (exit $$rc)"; exit 1; \
	fi

# ==================================================================
# Routing, slack and constraints for every landing
# ==================================================================

# Router markers and slack that signoff/pending does not list
respin-check-route:
	@for file in detailed_route_drc.rpt final_scenes.rpt; do \
	  test -f $(RESPIN_DIR)/$$file || { echo "respin check route: $(RESPIN_DIR)/$$file is missing"; exit 2; }; \
	done
	$(PYTHON) scripts/check_route.py --drc $(RESPIN_DIR)/detailed_route_drc.rpt \
	  --scenes $(RESPIN_DIR)/final_scenes.rpt --pending signoff/pending

# Constraints and taps on the placed DEF. An early run does not read the
# start of [frozen], so it needs no layout of r09.
RESPIN_CONFIG    := signoff/lre_respin.toml
RESPIN_EARLY_DIR ?= $(BUILD)/signoff_respin_early

respin-early:
	@test -f $(RESPIN_DIR)/place.def || { echo "respin early: $(RESPIN_DIR)/place.def is missing"; exit 2; }
	$(SIGNOFF) run $(RESPIN_CONFIG) --early $(RESPIN_DIR)/place.def -j 4 --out $(RESPIN_EARLY_DIR)

# The patched walker's age probe, held to the respin's configuration:
# its extra bench must run the probe, and signoff/pending may list no
# row of lre_respin for it
walker-age-respin:
	$(MAKE) walker-age-eco ECO_CONFIG_NAME=lre_respin ECO_CONFIG=$(RESPIN_CONFIG) \
	  WALKER_AGE_ECO_DIR=$(WALKER_AGE_DIR)/respin

# ==================================================================
# Equivalence of the routed netlist
# ==================================================================

# The routed netlist against the patched RTL's synthesis, which
# eco-eqcheck proves equal to the patched RTL
respin-eqcheck-routed:
	@for file in $(RESPIN_DIR)/final.v $(RESPIN_NETLIST); do \
	  test -f $$file || { echo "respin eqcheck: $$file is missing"; exit 2; }; \
	done
	$(MAKE) eqcheck-netlist EQ_NETLIST=$(RESPIN_DIR)/final.v EQ_GOLDEN=$(RESPIN_NETLIST) \
	  EQ_DIR=$(RESPIN_CHECKS_DIR)/eqcheck_routed

# ==================================================================
# AHB slave around the fabric reset on a routed netlist
# ==================================================================

# The runs of tb/fabric_release.mk are extra benches, which sign-off's
# netlist check does not run, so they run here on the routed netlist
# with the cell models of check-xreset. The case runs the first two on
# r09's routed netlist, whose slave has the frozen reset behaviour, and
# passes only if each run fails with its own message. The window case
# runs the third on the routed netlist of release 1.3 (run r12), which
# no target of this tree builds, so it is given by hand.
NETLIST_FABRIC_DIR  ?= $(CHECKS)/netlist_fabric
NETLIST_FABRIC_CASE ?= $(PNR_DIR)/final.v
NETLIST_WINDOW_CASE ?=

# $(call netlist_fabric,NETLIST,DIR,EXPECT,TESTS): runs the tests and
# sets status to 1 unless each ended in BENCH FAIL with its expected
# message when EXPECT is miss, else in BENCH PASS; status 2 is a run
# without a verdict
netlist_fabric = mkdir -p $(2); \
  printf '%s\n' $(NETLIST_MODELS) $(1) $(CHECK_BENCH) > $(2)/files.f; \
  status=0; \
  for test in $(4); do \
    plusargs=$$(grep -m 1 "^+test=$$test +seed=[0-9]*$$" tb/runs.txt); \
    [ -n "$$plusargs" ] || { echo "netlist fabric: no run $$test in tb/runs.txt"; exit 2; }; \
    log=$(2)/$$test.log; start=$$(date +%s); \
    $(call CHECK_SIM,$(2)/files.f,lre_tb,$$plusargs $(FABRIC_RELEASE_PERIOD)) > $$log 2>&1; rc=$$?; \
    seconds=$$(( $$(date +%s) - start )); \
    if [ "$(3)" = miss ]; then \
      if grep -qx 'BENCH FAIL' $$log && grep -E -q "$$(eval echo \"\$$FABRIC_MISS_$$test\")" $$log; then \
        grep -m 1 '^ERROR' $$log; echo "$$test: fails on $(1) as expected"; \
      elif grep -qx 'BENCH PASS' $$log; then \
        echo "$$test: passes on $(1), expected to fail"; status=1; \
      else \
        tail -3 $$log; echo "$$test: no verdict or another failure (exit $$rc), see $$log"; status=2; \
      fi; \
    elif [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
      echo "$$test: PASS on $(1) in $$seconds s"; \
    elif grep -qx 'BENCH FAIL' $$log; then \
      grep -m 3 '^ERROR' $$log; echo "$$test: FAIL on $(1), see $$log"; [ $$status -eq 2 ] || status=1; \
    else \
      tail -3 $$log; echo "$$test: no verdict (exit $$rc), see $$log"; status=2; \
    fi; \
  done

export FABRIC_MISS_fabric_release = $(FABRIC_RELEASE_MISS_fabric_release)
export FABRIC_MISS_fabric_reset   = $(FABRIC_RELEASE_MISS_fabric_reset)
export FABRIC_MISS_fabric_reassert = $(FABRIC_RELEASE_MISS_fabric_reassert)

.PHONY: netlist-fabric-release netlist-fabric-release-case netlist-fabric-window-case

netlist-fabric-release: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_BENCH_NETLIST) || { echo "netlist fabric: no netlist $(NETLIST_BENCH_NETLIST)"; exit 2; }
	@$(call netlist_fabric,$(NETLIST_BENCH_NETLIST),$(NETLIST_FABRIC_DIR),pass,$(FABRIC_RELEASE_TESTS)); exit $$status

netlist-fabric-release-case: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(NETLIST_FABRIC_CASE) || { echo "netlist fabric case: no netlist $(NETLIST_FABRIC_CASE)"; exit 2; }
	@$(call netlist_fabric,$(NETLIST_FABRIC_CASE),$(NETLIST_FABRIC_DIR)/case,miss,$(FABRIC_RELEASE_OLD_TESTS)); exit $$status

netlist-fabric-window-case: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s "$(NETLIST_WINDOW_CASE)" || { echo "netlist fabric window case: no netlist '$(NETLIST_WINDOW_CASE)'"; exit 2; }
	@$(call netlist_fabric,$(NETLIST_WINDOW_CASE),$(NETLIST_FABRIC_DIR)/window_case,miss,$(FABRIC_WINDOW_OLD_TESTS)); \
	exit $$status

# ==================================================================
# Own checks of the respin's layout
# ==================================================================

# The ECO's limit case edits a cell that the ECO added. The respin's
# netlist has the checkpoint term of the patched RTL's synthesis.
RESPIN_LIMIT_CASE ?= tests/cases/walker_synth_candidate_ignored.sed

# Every own check of eco-checks, the case of the wrap run, the pin list
# against r09 and the hand-off with its read-back, on the respin's
# folder, and the hand-off views compared with r09's. The bench runs
# take the patched RTL's design description. The checks run whatever
# the verdict of one of them.
respin-checks:
	@for file in $(addprefix $(RESPIN_DIR)/,final.odb final.def final.v final.gds) $(ECO_DESIGN); do \
	  test -f $$file || { echo "respin-checks: $$file is missing"; exit 2; }; \
	done
	@status=0; \
	$(MAKE) -k respin-layout-check respin-layout-check-case respin-pins-check respin-pins-check-case \
	  respin-pins-kept respin-pins-kept-case || status=1; \
	$(MAKE) -k checks check-rate-switch check-arcs netlist-wrap netlist-wrap-case netlist-walker-age \
	  netlist-limit-candidate netlist-limit-candidate-case netlist-fabric-release netlist-fabric-release-case \
	  $(RESPIN_CHECK_SETTINGS) \
	  NETLIST_AGE_EXPECT=pass NETLIST_LIMIT_CASE=$(RESPIN_LIMIT_CASE) || status=1; \
	$(MAKE) handoff handoff-check $(RESPIN_CHECK_SETTINGS) HANDOFF_DIR=$(RESPIN_HANDOFF_DIR) || status=1; \
	$(MAKE) handoff || status=1; \
	$(MAKE) handoff-compare HANDOFF_DIR=$(RESPIN_HANDOFF_DIR) || status=1; \
	$(MAKE) handoff-compare-case || status=1; \
	if [ $$status -eq 0 ]; then echo "respin-checks: PASS"; else echo "respin-checks: FAIL"; fi; \
	exit $$status
