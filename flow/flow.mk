# ------------------------------------------------------------------
# flow.mk: layout stages through placement and a trial tree
# ------------------------------------------------------------------

# Included from the top Makefile after tools/tools.mk. A stage runs again
# only when the hash of its inputs changes, so an edited script restarts
# the flow from its own stage.

BUILD       ?= build
PYTHON      ?= python3
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lre_top.v
PNR_MODES   ?= full derated shift
PNR_SDC_DIR ?= constraints
PNR_SDC     ?= $(PNR_SDC_DIR)/lre_full.sdc
KIT_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef

# Frozen outline: the synthesized cell area (um2) that sizes the core
FLOORPLAN_CELL_AREA ?=

PNR_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
          PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -exit

.PHONY: floorplan place cts_trial pictures util pnr_timing FORCE

floorplan: $(PNR_DIR)/power.odb
place:     $(PNR_DIR)/place.odb pnr_timing
cts_trial: $(PNR_DIR)/cts_trial.odb $(PNR_DIR)/clock_trial.rpt

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------

# $(call inputs,STAGE,FILES,SETTINGS) writes STAGE.inputs only when the
# hash of FILES and SETTINGS differs from the one recorded
define inputs
$(PNR_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(PNR_DIR)
	@{ sha256sum $(2); echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,STAGE) runs flow/STAGE.tcl and keeps its log
define stage
	$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

SETUP = flow/setup.tcl flow/flow.mk

$(eval $(call inputs,area,$(SETUP) flow/area.tcl $(PNR_NETLIST)))
$(eval $(call inputs,floorplan,$(SETUP) flow/floorplan.py flow/floorplan.tcl $(PNR_NETLIST) \
  $(PNR_DIR)/synth_area.rpt,$(FLOORPLAN_CELL_AREA)))
$(eval $(call inputs,taps,$(SETUP) flow/taps.tcl $(PNR_DIR)/floorplan.odb))
$(eval $(call inputs,power,$(SETUP) flow/power.tcl $(PNR_DIR)/taps.odb))
$(eval $(call inputs,scan_swap,$(SETUP) flow/scan_swap.tcl flow/scan_settings.tcl $(PNR_DIR)/power.odb))
$(eval $(call inputs,global_place,$(SETUP) flow/global_place.tcl $(PNR_SDC) $(PNR_DIR)/scan_swap.odb))
$(eval $(call inputs,scan_stitch,$(SETUP) flow/scan_stitch.tcl flow/scan_settings.tcl \
  $(PNR_DIR)/global_place.odb))
$(eval $(call inputs,place,$(SETUP) flow/place.tcl $(PNR_SDC) $(PNR_DIR)/scan_stitch.odb))
$(eval $(call inputs,cts_trial,$(SETUP) flow/cts_trial.tcl $(PNR_SDC) $(PNR_DIR)/place.odb \
  $(PNR_DIR)/floorplan_geometry.tcl))

# ------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------

$(PNR_DIR)/synth_area.rpt: $(PNR_DIR)/area.inputs
	$(call stage,area)

$(PNR_DIR)/floorplan.odb: $(PNR_DIR)/floorplan.inputs
	$(PYTHON) flow/floorplan.py --area-report $(PNR_DIR)/synth_area.rpt \
	  --lef-dir $(KIT_LEF_DIR) --output $(PNR_DIR)/floorplan_geometry.tcl \
	  $(if $(FLOORPLAN_CELL_AREA),--cell-area $(FLOORPLAN_CELL_AREA))
	$(call stage,floorplan)

$(PNR_DIR)/taps.odb: $(PNR_DIR)/taps.inputs
	$(call stage,taps)

$(PNR_DIR)/power.odb: $(PNR_DIR)/power.inputs
	$(call stage,power)

$(PNR_DIR)/scan_swap.odb: $(PNR_DIR)/scan_swap.inputs
	$(call stage,scan_swap)

$(PNR_DIR)/global_place.odb: $(PNR_DIR)/global_place.inputs
	$(call stage,global_place)

$(PNR_DIR)/scan_stitch.odb: $(PNR_DIR)/scan_stitch.inputs
	$(call stage,scan_stitch)

$(PNR_DIR)/place.odb: $(PNR_DIR)/place.inputs
	$(call stage,place)

$(PNR_DIR)/cts_trial.odb: $(PNR_DIR)/cts_trial.inputs
	$(call stage,cts_trial)

# ------------------------------------------------------------------
# Timing by mode
# ------------------------------------------------------------------

# $(call mode_report,STAGE,MODE,EXTRA) times one saved stage in one mode
define mode_report
$(PNR_DIR)/timing_$(1)_$(2).rpt: $(PNR_DIR)/$(1).odb flow/report_timing.tcl $(PNR_SDC_DIR)/lre_$(2).sdc
	PNR_STAGE=$(1) PNR_MODE=$(2) PNR_MODE_SDC=$(PNR_SDC_DIR)/lre_$(2).sdc $(3) \
	  $(PNR_RUN) flow/report_timing.tcl > $(PNR_DIR)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/timing_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(PNR_MODES),$(eval $(call mode_report,place,$(mode))))
$(foreach mode,$(PNR_MODES),$(eval $(call mode_report,cts_trial,$(mode),PNR_PROPAGATED=1)))

pnr_timing: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/timing_place_$(mode).rpt)

$(PNR_DIR)/clock_trial.rpt: $(foreach mode,$(PNR_MODES),$(PNR_DIR)/timing_cts_trial_$(mode).rpt)
	cat $^ > $@

# ------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------

$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/pictures.tcl
	PNR_DIR=$(PNR_DIR) PNR_PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CMD) -no_init -exit flow/pictures.tcl > $(PNR_DIR)/pictures_$*.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/pictures_$*.log; exit 1; }

pictures: $(PNR_DIR)/power.png $(PNR_DIR)/place.png

util: $(PNR_DIR)/place.def
	$(PYTHON) flow/check_layout.py --def $< --lef-dir $(KIT_LEF_DIR) \
	  --scan-settings flow/scan_settings.tcl --flow-settings flow/setup.tcl
