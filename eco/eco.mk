# ------------------------------------------------------------------
# eco.mk: patched RTL copy, its synthesis, and the layout of ECO 1
# ------------------------------------------------------------------

# The frozen RTL stays in rtl/. Each change of record is a patch, and
# the patches are applied in this order to a copy. A design description
# that names the copy is written beside it for sign-off and the benches.
ECO_DIR       ?= $(BUILD)/eco1
ECO_RTL_DIR   := $(ECO_DIR)/rtl
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCH     := eco/lre_walker_superseding.patch eco/lre_regs_fabric_release.patch \
                 eco/lre_regs_release_window.patch
ECO_DESIGN    := $(ECO_DIR)/design.json
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO_RTL_DIR)/%,$(RTL_FILES))

.PHONY: eco-rtl eco-synth eco-eqcheck

eco-rtl: $(ECO_DESIGN)

# The stamp is written through a file of the shell's own, since two
# makes of a CI run may check it at once
$(ECO_DIR)/rtl.sha256: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum design.json $(RTL_FILES) $(ECO_PATCH) > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The patch must apply exactly, with no fuzz and no offset
$(ECO_DESIGN) $(ECO_RTL_FILES) &: $(ECO_DIR)/rtl.sha256
	rm -rf $(ECO_RTL_DIR) $(ECO_DESIGN) && mkdir -p $(ECO_RTL_DIR)
	cp $(RTL_FILES) $(ECO_RTL_DIR)/
	for patch in $(abspath $(ECO_PATCH)); do \
	  patch -d $(ECO_DIR) -p1 -F 0 --no-backup-if-mismatch -i $$patch || exit 1; \
	done > $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_RTL_DIR); exit 1; }
	! grep -q -i 'offset\|fuzz\|hunk' $(ECO_DIR)/patch.log || { cat $(ECO_DIR)/patch.log; rm -rf $(ECO_RTL_DIR); exit 1; }
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2)' $(ECO_RTL_DIR) $(ECO_DESIGN)

# Synthesis and equivalence of the patched RTL, by the rules of the
# frozen design with the copy in place of rtl/
ECO_SYNTH_RUN = SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES='$(ECO_RTL_FILES)'

eco-synth: $(ECO_DESIGN)
	$(MAKE) synth $(ECO_SYNTH_RUN)

eco-eqcheck: eco-synth
	$(MAKE) eqcheck $(ECO_SYNTH_RUN) EQ_DIR=$(ECO_DIR)/eqcheck

# ==================================================================
# Layout
# ==================================================================

# The ECO (run r10, release 1.1) was made for the walker patch alone.
# With both patches its logic no longer matches the patched netlist, so
# it is built at commit c64cd3f. It starts from the routed database of
# the frozen design's layout in PNR_DIR (run r09) and writes its own
# stages to ECO_PNR_DIR. A stage
# runs again when the hash of its inputs changes.
ECO_START_DIR ?= $(PNR_DIR)
ECO_PNR_DIR   := $(ECO_DIR)/pnr
ECO_NETLIST   := $(ECO_SYNTH_DIR)/lre_top.v
ECO_EDITS     := $(ECO_PNR_DIR)/eco_edits.tcl
ECO_RUN        = PNR_DIR=$(ECO_PNR_DIR) PNR_NETLIST=$(ECO_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SDC_DIR=$(PNR_SDC_DIR) \
                 PNR_THREADS=$(PNR_THREADS) ECO_START_DIR=$(ECO_START_DIR) ECO_EDITS=$(ECO_EDITS) $(PNR_CMD) -exit
ECO_LEFS      := $(foreach flavor,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
                 $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
ECO_LIBS      := $(foreach vt,RVT LVT SLVT,$(foreach group,AO OA SIMPLE,\
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz) \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                   $(KIT_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)

.PHONY: eco-logic eco-edits eco-layout eco-final eco-gds eco-timing eco-eqcheck-routed

# ECO logic: the patch's new assignment in front of the registers' data
# pins, synthesized alone with the frozen design's libraries
ECO_LOGIC_DIR := $(ECO_DIR)/logic
ECO_LOGIC     := $(ECO_LOGIC_DIR)/lre_walker_superseding_eco.v
ECO_LOGIC_SRC := eco/lre_walker_superseding_eco.sv eco/lre_walker_superseding_eco.sdc tools/synth_eco.tcl

eco-logic: $(ECO_LOGIC)

$(ECO_LOGIC_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_CMD) --version; sha256sum $(ECO_LOGIC_SRC); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_LOGIC): $(ECO_LOGIC_DIR)/inputs.sha256
	$(SYNTH_CMD) tools/synth_eco.tcl $@ $(SYNTH_THREADS) lre_walker_superseding_eco \
	  eco/lre_walker_superseding_eco.sdc eco/lre_walker_superseding_eco.sv > $(ECO_LOGIC_DIR)/synth.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO_LOGIC_DIR)/synth.log; exit 1; }
	@grep 'cells$$' $(ECO_LOGIC_DIR)/lre_walker_superseding_eco_cells.txt
	@tail -1 $(ECO_LOGIC_DIR)/lre_walker_superseding_eco_timing.txt

eco-edits:  $(ECO_EDITS)
eco-layout: $(ECO_PNR_DIR)/fill.odb
eco-final:  $(ECO_PNR_DIR)/final.odb eco-timing
eco-gds:    $(ECO_PNR_DIR)/final.gds

# $(call eco_inputs,STAGE,FILES) rewrites STAGE.inputs only when the
# hash of FILES and the stage's command changes
define eco_inputs
$(ECO_PNR_DIR)/$(1).inputs: FORCE
	@mkdir -p $(ECO_PNR_DIR)
	@sha256sum $(2) > $$@.new && echo '$(ECO_RUN)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# The start's layout and the patched netlist are hashed, not made
# prerequisites, so that these rules never start synthesis or the
# frozen design's layout on their own
$(ECO_PNR_DIR)/start.check: FORCE
	@for file in $(ECO_START_DIR)/final.odb $(ECO_START_DIR)/final.v $(ECO_NETLIST) $(SYNTH_DIR)/lre_top.v; do \
	  test -f $$file || { echo "$$file is missing: build the start layout and the patched synthesis first"; exit 1; }; \
	done

$(eval $(call eco_inputs,edits,flow/eco_walker.py eco/lre_walker_superseding_eco.json $(ECO_START_DIR)/final.v \
  $(ECO_NETLIST) $(ECO_LOGIC)))
$(eval $(call eco_inputs,eco,$(SETUP) flow/eco_walker.tcl flow/pin_strips.tcl $(PNR_SDCS) \
  $(ECO_START_DIR)/final.odb $(ECO_EDITS)))
$(eval $(call eco_inputs,final,$(SETUP) flow/final.tcl $(PNR_SDCS) $(ECO_PNR_DIR)/fill.odb))

# Each hash needs its files made first
$(ECO_PNR_DIR)/edits.inputs: $(ECO_PNR_DIR)/start.check $(ECO_LOGIC)
$(ECO_PNR_DIR)/eco.inputs:   $(ECO_EDITS)
$(ECO_PNR_DIR)/final.inputs: $(ECO_PNR_DIR)/fill.odb

# Database edits, once the ECO logic is seen to give the patched
# netlist's next state on the start's registers
$(ECO_EDITS) $(ECO_PNR_DIR)/eco_change.json &: $(ECO_PNR_DIR)/start.check $(ECO_LOGIC) $(ECO_PNR_DIR)/edits.inputs
	$(PYTHON) flow/eco_walker.py --start $(ECO_START_DIR)/final.v --patched $(ECO_NETLIST) \
	  --logic $(ECO_LOGIC) --binding eco/lre_walker_superseding_eco.json \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --edits $(ECO_EDITS) --summary $(ECO_PNR_DIR)/eco_change.json

# Cells placed, repaired, routed and filled on the start database
$(ECO_PNR_DIR)/fill.odb: $(ECO_PNR_DIR)/eco.inputs
	$(ECO_RUN) flow/eco_walker.tcl > $(ECO_PNR_DIR)/eco.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/eco.log; exit 1; }

# Final database, netlist, extracted timing and drop, by the frozen
# design's final stage
$(ECO_PNR_DIR)/final.odb: $(ECO_PNR_DIR)/final.inputs
	$(ECO_RUN) flow/final.tcl > $(ECO_PNR_DIR)/final.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/final.log; exit 1; }

$(ECO_PNR_DIR)/final.v $(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/final.odb ;

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.odb flow/stream_gds.py
	$(GDS_PYTHON) flow/stream_gds.py --def $(ECO_PNR_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(ECO_PNR_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(ECO_PNR_DIR)/gds.log; exit 1; }

# $(call eco_mode_report,MODE,CORNER) times the final database
define eco_mode_report
$(ECO_PNR_DIR)/timing_final_$(1)_$(2).rpt: $(ECO_PNR_DIR)/final.odb flow/report_timing.tcl $(PNR_SDCS)
	PNR_STAGE=final PNR_MODE=$(1) PNR_CORNER=$(2) PNR_PARASITICS=extraction \
	  $(ECO_RUN) flow/report_timing.tcl > $(ECO_PNR_DIR)/timing_final_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(ECO_PNR_DIR)/timing_final_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_CORNERS),$(eval $(call eco_mode_report,$(mode),$(corner)))))

eco-timing: $(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_CORNERS),$(ECO_PNR_DIR)/timing_final_$(mode)_$(corner).rpt))

# The routed netlist against the patched RTL's synthesis, which is
# proven equal to the patched RTL by eco-eqcheck
eco-eqcheck-routed: $(ECO_PNR_DIR)/final.v
	$(MAKE) eqcheck-netlist EQ_NETLIST=$(ECO_PNR_DIR)/final.v EQ_GOLDEN=$(ECO_NETLIST) EQ_DIR=$(ECO_DIR)/eqcheck_routed

# Router markers and slack of the ECO's layout that signoff/pending
# does not list
.PHONY: eco-check-route
eco-check-route: $(ECO_PNR_DIR)/final.odb
	python3 scripts/check_route.py --drc $(ECO_PNR_DIR)/eco_drc.rpt \
	  --scenes $(ECO_PNR_DIR)/final_scenes.rpt --pending signoff/pending

# Picture of the new cells for the documents
.PHONY: eco-picture
eco-picture: $(ECO_PNR_DIR)/final.odb flow/pictures_eco.tcl
	PNR_DIR=$(ECO_PNR_DIR) PICTURE_OUTPUT=doc/eco_cells.png PICTURE_RUN=r10 IMAGE_CMD=$(IMAGE_CMD) \
	  QT_QPA_PLATFORM=offscreen timeout 600 $(OPENROAD_CMD) -no_init -gui -exit flow/pictures_eco.tcl \
	  > $(ECO_PNR_DIR)/pictures_eco.log 2>&1 || { tail -n 30 $(ECO_PNR_DIR)/pictures_eco.log; exit 1; }

# The ECO logic with the kept number and the head bound the wrong way
# round must be refused before any edit is written
.PHONY: eco-edits-case
eco-edits-case: $(ECO_PNR_DIR)/start.check $(ECO_LOGIC)
	@rm -rf $(ECO_DIR)/edits_case && mkdir -p $(ECO_DIR)/edits_case
	rc=0; $(PYTHON) flow/eco_walker.py --start $(ECO_START_DIR)/final.v --patched $(ECO_NETLIST) \
	  --logic $(ECO_LOGIC) --binding tests/cases/eco_binding_swapped.json \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(ECO_LIBS)) \
	  --edits $(ECO_DIR)/edits_case/eco_edits.tcl --summary $(ECO_DIR)/edits_case/eco_change.json \
	  > $(ECO_DIR)/edits_case/log 2>&1 || rc=$$?; \
	if [ $$rc -ne 0 ] && grep -q 'differs from the patched netlist' $(ECO_DIR)/edits_case/log \
	   && [ ! -f $(ECO_DIR)/edits_case/eco_edits.tcl ]; then \
	  echo "eco-edits-case: swapped binding refused as expected"; \
	else \
	  cat $(ECO_DIR)/edits_case/log; echo "eco-edits-case: the swapped binding was not refused (exit $$rc)"; exit 1; \
	fi
