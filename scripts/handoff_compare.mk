# ------------------------------------------------------------------
# handoff_compare.mk: hand-off views compared with a released set
# ------------------------------------------------------------------

# Included from the top Makefile after flow/flow.mk. The views in both
# folders are read as they stand and never rebuilt here: a prerequisite
# on them would let the hand-off rules write them again from
# LAYOUT_DIR's database, which need not be the layout that they came
# from. A missing view is a comparison without a verdict (status 2).
REFERENCE_HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_COMPARE_DIR    = $(HANDOFF_DIR)/compare
COMPARE_CASE_DIR      ?= $(BUILD)/handoff_compare_case
COMPARE_MODELS         = $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(PNR_CORNERS),$(mode)_$(corner)))

# Every table is read at one point: a 40 ps slew, which is an index of
# both the delay and the constraint tables, and the load that the
# constraints set on all outputs
COMPARE_SLEW := 40
COMPARE_LOAD := $(shell sed -n 's/^set_load \([0-9.]*\) *\[all_outputs\]$$/\1/p' constraints/lre_common.sdc)

COMPARE_LEF     = $(PYTHON) scripts/compare_lef.py
# Scan chains are stitched by location, so a new placement may end a
# chain on a flop of another clock domain, and its scan output is then
# launched by that clock in the functional modes
COMPARE_RELAUNCH ?= $(foreach chain,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15,scan_out[$(chain)])

COMPARE_LIBERTY = $(PYTHON) scripts/compare_liberty.py --slew $(COMPARE_SLEW) --load $(COMPARE_LOAD) \
                  $(addprefix --relaunch ,$(COMPARE_RELAUNCH))

# $(call liberty_pairs,REFERENCE_DIR,CANDIDATE_DIR): one --pair a model
liberty_pairs = $(foreach model,$(COMPARE_MODELS), \
                  --pair $(model) $(1)/lre_top_$(model).lib $(2)/lre_top_$(model).lib)

# $(call compare_status,NAME,LEF_STATUS,LIBERTY_STATUS): 2 where either
# had no verdict, else 1 where either found a difference
compare_status = status=$$(( $(2) == 2 || $(3) == 2 ? 2 : $(2) || $(3) )); \
  echo "$(1): LEF status $(2), Liberty status $(3)"; exit $$status

.PHONY: handoff-compare handoff-compare-case

# ==================================================================
# Comparison
# ==================================================================

handoff-compare:
	@test -d $(HANDOFF_DIR) || { echo "handoff-compare: no views in $(HANDOFF_DIR)"; exit 2; }
	@mkdir -p $(HANDOFF_COMPARE_DIR)
	@echo "reference $(REFERENCE_HANDOFF_DIR), candidate $(HANDOFF_DIR)"
	@lef=0; $(COMPARE_LEF) --reference $(REFERENCE_HANDOFF_DIR)/lre_top.lef --candidate $(HANDOFF_DIR)/lre_top.lef \
	  > $(HANDOFF_COMPARE_DIR)/lef.rpt 2>&1 || lef=$$?; \
	cat $(HANDOFF_COMPARE_DIR)/lef.rpt; echo; \
	liberty=0; $(COMPARE_LIBERTY) $(call liberty_pairs,$(REFERENCE_HANDOFF_DIR),$(HANDOFF_DIR)) \
	  > $(HANDOFF_COMPARE_DIR)/liberty.rpt 2>&1 || liberty=$$?; \
	cat $(HANDOFF_COMPARE_DIR)/liberty.rpt; \
	$(call compare_status,handoff-compare,$$lef,$$liberty)

# ==================================================================
# Bad inputs
# ==================================================================

# Copies of the reference views with one LEF pin moved by a track and
# one setup arc taken out of every model must each fail with status 1.
# A copy whose only change is an antenna area must pass, and a missing
# LEF and a cut-off model must give no verdict.
COMPARE_PIN_CASE     := tests/cases/handoff_compare_pin_moved.sed
COMPARE_ANTENNA_CASE := tests/cases/handoff_compare_antenna_added.sed
COMPARE_ARC_CASE     := tests/cases/handoff_compare_arc_removed.awk

# $(call expect_compare,NAME,STATUS,PATTERN,REPORT) after rc is set
expect_compare = if [ $$rc -eq $(2) ] && grep -q -- '$(3)' $(4); then echo "$(1): status $(2) as expected"; \
                 else cat $(4); echo "$(1): expected status $(2) and '$(3)', got status $$rc"; exit 1; fi

handoff-compare-case:
	@rm -rf $(COMPARE_CASE_DIR) && mkdir -p $(COMPARE_CASE_DIR)

	@sed -f $(COMPARE_PIN_CASE) $(REFERENCE_HANDOFF_DIR)/lre_top.lef > $(COMPARE_CASE_DIR)/pin_moved.lef
	@! cmp -s $(REFERENCE_HANDOFF_DIR)/lre_top.lef $(COMPARE_CASE_DIR)/pin_moved.lef \
	  || { echo "handoff-compare-case: $(COMPARE_PIN_CASE) did not apply"; exit 2; }
	@rc=0; $(COMPARE_LEF) --reference $(REFERENCE_HANDOFF_DIR)/lre_top.lef --candidate $(COMPARE_CASE_DIR)/pin_moved.lef \
	  > $(COMPARE_CASE_DIR)/pin_moved.rpt 2>&1 || rc=$$?; \
	$(call expect_compare,LEF with a moved pin,1,ahb_haddr\[0\] *pin moved,$(COMPARE_CASE_DIR)/pin_moved.rpt)

	@sed -f $(COMPARE_ANTENNA_CASE) $(REFERENCE_HANDOFF_DIR)/lre_top.lef > $(COMPARE_CASE_DIR)/antenna_added.lef
	@! cmp -s $(REFERENCE_HANDOFF_DIR)/lre_top.lef $(COMPARE_CASE_DIR)/antenna_added.lef \
	  || { echo "handoff-compare-case: $(COMPARE_ANTENNA_CASE) did not apply"; exit 2; }
	@rc=0; $(COMPARE_LEF) --reference $(REFERENCE_HANDOFF_DIR)/lre_top.lef \
	  --candidate $(COMPARE_CASE_DIR)/antenna_added.lef > $(COMPARE_CASE_DIR)/antenna_added.rpt 2>&1 || rc=$$?; \
	$(call expect_compare,LEF with an antenna area added,0,^antenna area  *1  yes,$(COMPARE_CASE_DIR)/antenna_added.rpt)

	@rc=0; $(COMPARE_LEF) --reference $(REFERENCE_HANDOFF_DIR)/lre_top.lef --candidate $(COMPARE_CASE_DIR)/missing.lef \
	  > $(COMPARE_CASE_DIR)/missing.rpt 2>&1 || rc=$$?; \
	$(call expect_compare,missing LEF,2,cannot read,$(COMPARE_CASE_DIR)/missing.rpt)

	@for model in $(COMPARE_MODELS); do \
	  awk -f $(COMPARE_ARC_CASE) $(REFERENCE_HANDOFF_DIR)/lre_top_$$model.lib > $(COMPARE_CASE_DIR)/lre_top_$$model.lib; \
	  ! cmp -s $(REFERENCE_HANDOFF_DIR)/lre_top_$$model.lib $(COMPARE_CASE_DIR)/lre_top_$$model.lib \
	    || { echo "handoff-compare-case: $(COMPARE_ARC_CASE) did not apply to $$model"; exit 2; }; \
	done
	@rc=0; $(COMPARE_LIBERTY) $(call liberty_pairs,$(REFERENCE_HANDOFF_DIR),$(COMPARE_CASE_DIR)) \
	  > $(COMPARE_CASE_DIR)/arc_removed.rpt 2>&1 || rc=$$?; \
	$(call expect_compare,models without a setup arc,1,^ahb_hready  *hclk  *setup_rising  *only in the reference,$(COMPARE_CASE_DIR)/arc_removed.rpt)
	@test $$(grep -c '^ahb_hready  *hclk  *setup_rising  *only in the reference' $(COMPARE_CASE_DIR)/arc_removed.rpt) \
	  -eq $(words $(COMPARE_MODELS)) || { echo "handoff-compare-case: the arc is not reported in every model"; exit 1; }

	@head -n 20000 $(REFERENCE_HANDOFF_DIR)/lre_top_full_slow.lib > $(COMPARE_CASE_DIR)/cut_off.lib
	@rc=0; $(COMPARE_LIBERTY) --pair full_slow $(REFERENCE_HANDOFF_DIR)/lre_top_full_slow.lib $(COMPARE_CASE_DIR)/cut_off.lib \
	  > $(COMPARE_CASE_DIR)/cut_off.rpt 2>&1 || rc=$$?; \
	$(call expect_compare,cut-off model,2,unexpected end of file,$(COMPARE_CASE_DIR)/cut_off.rpt)
