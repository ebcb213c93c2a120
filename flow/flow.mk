# ------------------------------------------------------------------
# flow.mk: layout stages from the netlist to GDS
# ------------------------------------------------------------------

# Included from the top Makefile after tools/tools.mk. A stage runs again
# only when the hash of its inputs changes, so an edited script restarts
# the flow from its own stage. The stage command line is hashed in place
# of this file, so that a new target here restarts nothing.

BUILD       ?= build
PYTHON      ?= python3
PNR_DIR     ?= $(BUILD)/pnr
PNR_NETLIST ?= $(BUILD)/synth/lre_top.v
PNR_MODES   ?= full derated shift
PNR_CORNERS ?= slow fast
PNR_SDC_DIR ?= constraints
PNR_SDC     ?= $(PNR_SDC_DIR)/lre_full.sdc
PNR_SDCS    := $(foreach mode,$(PNR_MODES),$(PNR_SDC_DIR)/lre_$(mode).sdc) $(PNR_SDC_DIR)/lre_common.sdc
KIT_DIR     ?= $(FLOW_HOME)/platforms/asap7
KIT_LEF_DIR ?= $(KIT_DIR)/lef

# KLayout's Python module streams the GDS
GDS_PYTHON  ?= $(PYTHON_EXE)
GDS_LEFS    := $(KIT_LEF_DIR)/asap7_tech_1x_201209.lef \
               $(foreach flavor,R L SL,$(KIT_LEF_DIR)/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
               $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
GDS_CELLS   := $(foreach flavor,R L SL,$(KIT_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)

# The kit's SRAM macros have no layout and stay empty cells in the GDS
GDS_ALLOW_EMPTY ?= ^fake

# Frozen outline: the synthesized cell area (um2) that sized the core of
# run r06 (die 273.888 x 172.8 um), so that later RTL changes keep it
FLOORPLAN_CELL_AREA ?= 12405.0

# Pins of another layout (a list that flow/keep_pins.py writes), put in
# place of those that place_pins chooses. Empty: place_pins alone.
FLOORPLAN_PINS ?=

PNR_RUN = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SDC_DIR=$(PNR_SDC_DIR) \
          PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -exit

# Finished layout that the own checks and the hand-off read. No rule
# names a file in LAYOUT_DIR, so that it may point at a saved run or at
# an ECO's folder (LAYOUT_DIR=build/eco1/pnr) without starting a stage
# there, which PNR_DIR on the command line would.
LAYOUT_DIR ?= $(PNR_DIR)
LAYOUT_RUN  = PNR_DIR=$(LAYOUT_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PNR_SDC_DIR=$(PNR_SDC_DIR) \
              PNR_THREADS=$(PNR_THREADS) $(PNR_CMD) -exit

.PHONY: floorplan place clock_tree cts cts_trial global_route antenna detailed_route route eco fill final gds
.PHONY: pictures util util_routed pnr_timing cts_timing route_timing final_timing FORCE

floorplan:      $(PNR_DIR)/power.odb
place:          $(PNR_DIR)/place.odb pnr_timing
clock_tree:     $(PNR_DIR)/clock_tree.odb
cts:            $(PNR_DIR)/cts.odb cts_timing
cts_trial:      cts
global_route:   $(PNR_DIR)/global_route.odb
antenna:        $(PNR_DIR)/antenna.odb
detailed_route: $(PNR_DIR)/detailed_route.odb
route:          detailed_route
eco:            $(PNR_DIR)/eco.odb
fill:           $(PNR_DIR)/fill.odb
final:          $(PNR_DIR)/final.odb final_timing
gds:            $(PNR_DIR)/final.gds

# ------------------------------------------------------------------
# Input hashes
# ------------------------------------------------------------------

# $(call inputs,STAGE,FILES,SETTINGS,HASHED) writes STAGE.inputs only when
# the hash of FILES, HASHED and SETTINGS differs from the one recorded.
# HASHED files are no prerequisites: the netlist is hashed there, so that
# a layout target never starts synthesis on its own.
define inputs
$(PNR_DIR)/$(1).inputs: $(2) FORCE
	@mkdir -p $(PNR_DIR)
	@sha256sum $(2) $(4) > $$@.new && echo '$(PNR_RUN) $(3)' >> $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

# $(call stage,STAGE) runs flow/STAGE.tcl and keeps its log
define stage
	$(PNR_RUN) flow/$(1).tcl > $(PNR_DIR)/$(1).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/$(1).log; exit 1; }
endef

SETUP = flow/setup.tcl

$(eval $(call inputs,area,$(SETUP) flow/area.tcl flow/scan_settings.tcl,,$(PNR_NETLIST)))
$(eval $(call inputs,floorplan,$(SETUP) flow/floorplan.py flow/floorplan.tcl \
  $(PNR_DIR)/synth_area.rpt $(if $(FLOORPLAN_PINS),flow/keep_pins.tcl $(FLOORPLAN_PINS)),$(FLOORPLAN_CELL_AREA)$(if \
  $(FLOORPLAN_PINS), pins $(FLOORPLAN_PINS)),$(PNR_NETLIST)))
$(eval $(call inputs,taps,$(SETUP) flow/taps.tcl $(PNR_DIR)/floorplan.odb))
$(eval $(call inputs,power,$(SETUP) flow/power.tcl $(PNR_DIR)/taps.odb))
$(eval $(call inputs,scan_swap,$(SETUP) flow/scan_swap.tcl flow/scan_settings.tcl $(PNR_DIR)/power.odb))
$(eval $(call inputs,global_place,$(SETUP) flow/global_place.tcl $(PNR_SDCS) $(PNR_DIR)/scan_swap.odb))
$(eval $(call inputs,scan_stitch,$(SETUP) flow/scan_stitch.tcl flow/scan_settings.tcl \
  $(PNR_DIR)/global_place.odb))
$(eval $(call inputs,place,$(SETUP) flow/place.tcl $(PNR_SDCS) $(PNR_DIR)/scan_stitch.odb))
$(eval $(call inputs,clock_tree,$(SETUP) flow/clock_tree.tcl $(PNR_SDCS) $(PNR_DIR)/place.odb \
  $(PNR_DIR)/floorplan_geometry.tcl))
$(eval $(call inputs,cts,$(SETUP) flow/cts.tcl $(PNR_SDCS) $(PNR_DIR)/clock_tree.odb))
$(eval $(call inputs,global_route,$(SETUP) flow/global_route.tcl $(PNR_SDCS) $(PNR_DIR)/cts.odb))
$(eval $(call inputs,antenna,$(SETUP) flow/antenna.tcl $(PNR_DIR)/global_route.odb))
$(eval $(call inputs,detailed_route,$(SETUP) flow/detailed_route.tcl flow/pin_strips.tcl $(PNR_SDCS) \
  $(PNR_DIR)/antenna.odb))
$(eval $(call inputs,eco,$(SETUP) flow/eco.tcl flow/pin_strips.tcl $(PNR_SDCS) $(PNR_DIR)/detailed_route.odb))
$(eval $(call inputs,fill,$(SETUP) flow/fill.tcl $(PNR_DIR)/eco.odb))
$(eval $(call inputs,final,$(SETUP) flow/final.tcl $(PNR_SDCS) $(PNR_DIR)/fill.odb))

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
	$(if $(FLOORPLAN_PINS),PNR_PINS=$(FLOORPLAN_PINS) $(PNR_RUN) flow/keep_pins.tcl > $(PNR_DIR)/keep_pins.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/keep_pins.log; exit 1; })

STAGES := taps power scan_swap global_place scan_stitch place clock_tree cts global_route antenna \
          detailed_route eco fill final

$(foreach name,$(STAGES),$(eval $(PNR_DIR)/$(name).odb: $(PNR_DIR)/$(name).inputs ; $$(call stage,$(name))))

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.odb flow/stream_gds.py
	$(GDS_PYTHON) flow/stream_gds.py --def $(PNR_DIR)/final.def --tech $(KIT_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@ > $(PNR_DIR)/gds.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PNR_DIR)/gds.log; exit 1; }

# ------------------------------------------------------------------
# Timing by mode and corner
# ------------------------------------------------------------------

# $(call mode_report,STAGE,MODE,CORNER,WIRES) times one saved stage
define mode_report
$(PNR_DIR)/timing_$(1)_$(2)_$(3).rpt: $(PNR_DIR)/$(1).odb flow/report_timing.tcl $(PNR_SDCS)
	PNR_STAGE=$(1) PNR_MODE=$(2) PNR_CORNER=$(3) PNR_PARASITICS=$(4) \
	  $(PNR_RUN) flow/report_timing.tcl > $(PNR_DIR)/timing_$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/timing_$(1)_$(2)_$(3).log; exit 1; }
endef

$(foreach mode,$(PNR_MODES),$(eval $(call mode_report,place,$(mode),slow,placement)))
$(foreach mode,$(PNR_MODES),$(foreach corner,$(PNR_CORNERS), \
  $(eval $(call mode_report,cts,$(mode),$(corner),placement)) \
  $(eval $(call mode_report,global_route,$(mode),$(corner),global_routing)) \
  $(eval $(call mode_report,final,$(mode),$(corner),extraction))))

mode_reports = $(foreach mode,$(PNR_MODES),$(foreach corner,$(2),$(PNR_DIR)/timing_$(1)_$(mode)_$(corner).rpt))

pnr_timing:   $(call mode_reports,place,slow)
cts_timing:   $(call mode_reports,cts,$(PNR_CORNERS))
route_timing: $(call mode_reports,global_route,$(PNR_CORNERS))
final_timing: $(call mode_reports,final,$(PNR_CORNERS))

# ------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------

$(PNR_DIR)/%.def: $(PNR_DIR)/%.odb ;

# The viewer leaves out cells smaller than a pixel, so the layout is drawn
# at 0.25 um a pixel and then scaled down to the README's width
PICTURE_WIDTH ?= 800
IMAGE_CMD     ?= magick

$(PNR_DIR)/%.png: $(PNR_DIR)/%.def flow/pictures.tcl
	PNR_DIR=$(PNR_DIR) PNR_PICTURE_STAGE=$* QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD_CMD) -no_init -exit flow/pictures.tcl > $(PNR_DIR)/pictures_$*.log 2>&1 \
	  || { tail -n 30 $(PNR_DIR)/pictures_$*.log; exit 1; }
	$(IMAGE_CMD) $@ -resize $(PICTURE_WIDTH)x $@

pictures: $(PNR_DIR)/power.png $(PNR_DIR)/place.png $(PNR_DIR)/cts.png $(PNR_DIR)/final.png

# Hand-off pictures: wiring, power grid and clock nets of the final
# database, congestion of the global_route stage and the drop on each
# rail. Where the final database is an ECO run on another run's routing,
# GLOBAL_ROUTE_DIR and GLOBAL_ROUTE_RUN name that run. The databases are
# named by absolute path, which no stage rule matches, so that a picture
# never starts a layout stage.
PICTURE_DIR      ?= $(PNR_DIR)
PICTURE_RUN      ?= $(notdir $(PNR_DIR))
GLOBAL_ROUTE_DIR ?= $(PNR_DIR)
GLOBAL_ROUTE_RUN ?= $(PICTURE_RUN)
SUPPLY_VOLTAGE   ?= 0.63
PICTURE_FINAL    := $(abspath $(PNR_DIR))
PICTURE_LEFS     := $(foreach macro,fakeregfile_128x64 fakeram_256x64 fakeram7_64x256,$(KIT_LEF_DIR)/$(macro).lef)
HEAT_MAP          = $(PYTHON) flow/heat_map.py --image-cmd $(IMAGE_CMD)

# Picture in the build folder, and its name in doc/
DOC_PICTURES := wiring:layout_wiring power:layout_power clock:layout_clock \
                congestion:layout_congestion ir_VDD:ir_vdd ir_VSS:ir_vss
HANDOFF_PICTURES := $(foreach pair,$(DOC_PICTURES),$(PICTURE_DIR)/picture_$(firstword $(subst :, ,$(pair))).png)

.PHONY: pictures-handoff doc-pictures
pictures-handoff: $(HANDOFF_PICTURES)

# The viewer runs in its own window, offscreen, to set layer colours
$(PICTURE_DIR)/picture_wiring.png $(PICTURE_DIR)/picture_power.png $(PICTURE_DIR)/picture_clock.png &: \
  $(PICTURE_FINAL)/final.def flow/pictures_handoff.tcl
	@mkdir -p $(PICTURE_DIR)
	PNR_DIR=$(PNR_DIR) PICTURE_DIR=$(PICTURE_DIR) PICTURE_RUN=$(PICTURE_RUN) IMAGE_CMD=$(IMAGE_CMD) \
	  QT_QPA_PLATFORM=offscreen timeout 1800 $(OPENROAD_CMD) -no_init -threads $(PNR_THREADS) -gui -exit \
	  flow/pictures_handoff.tcl > $(PICTURE_DIR)/pictures_handoff.log 2>&1 \
	  || { tail -n 30 $(PICTURE_DIR)/pictures_handoff.log; exit 1; }

$(PICTURE_DIR)/global_route_gcells.json: $(abspath $(GLOBAL_ROUTE_DIR))/global_route.odb flow/congestion_grid.tcl
	@mkdir -p $(PICTURE_DIR)
	PNR_DIR=$(GLOBAL_ROUTE_DIR) CONGESTION_GRID=$@ PNR_THREADS=$(PNR_THREADS) \
	  $(PNR_CMD) -exit flow/congestion_grid.tcl > $(PICTURE_DIR)/congestion_grid.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(PICTURE_DIR)/congestion_grid.log; exit 1; }

$(PICTURE_DIR)/picture_congestion.png: $(PICTURE_DIR)/global_route_gcells.json flow/heat_map.py
	$(HEAT_MAP) congestion --grid $< --run $(GLOBAL_ROUTE_RUN) --output $@

$(PICTURE_DIR)/picture_ir_%.png: $(PICTURE_FINAL)/final_ir_%.csv $(PICTURE_FINAL)/final.log \
  $(PICTURE_FINAL)/final.def flow/heat_map.py signoff/lre.limits.toml
	@mkdir -p $(PICTURE_DIR)
	$(HEAT_MAP) drop --csv $< --log $(PICTURE_FINAL)/final.log --net $* --def $(PICTURE_FINAL)/final.def \
	  --lef $(PICTURE_LEFS) --nominal $(SUPPLY_VOLTAGE) --limits signoff/lre.limits.toml \
	  --run $(PICTURE_RUN) --output $@

doc-pictures: $(HANDOFF_PICTURES)
	$(foreach pair,$(DOC_PICTURES),cp $(PICTURE_DIR)/picture_$(firstword $(subst :, ,$(pair))).png \
	  doc/$(lastword $(subst :, ,$(pair))).png &&) true

CHECK_LAYOUT = $(PYTHON) flow/check_layout.py --lef-dir $(KIT_LEF_DIR) \
               --scan-settings flow/scan_settings.tcl --flow-settings flow/setup.tcl

util: $(PNR_DIR)/place.def
	$(CHECK_LAYOUT) --def $<

util_routed: $(PNR_DIR)/final.def
	$(CHECK_LAYOUT) --def $< --routed

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

# Built from the final database in LAYOUT_DIR and never committed. The
# views follow a hash of that database and start no layout stage, so a
# saved run serves as well (LAYOUT_DIR=build/r07); the layout must have
# reached GDS. Each mode's constraints are written out on the routed
# layout with every helper call and variable resolved, so that they
# stand alone. The timing models are written in a session a mode and
# corner, from copies of those constraints without set_driving_cell,
# since a model counts the port's driving cell into every arc from that
# port.
HANDOFF_DIR         ?= $(BUILD)/handoff
HANDOFF_SDC_DIR      = $(HANDOFF_DIR)/model_sdc
HANDOFF_MODEL_MODES ?= full derated
HANDOFF_DATABASE     = $(addprefix $(LAYOUT_DIR)/,final.odb final.def final.gds)
HANDOFF_HASH         = $(HANDOFF_DIR)/database.sha256
HANDOFF_RUN          = HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_SDC_DIR=$(HANDOFF_SDC_DIR) $(LAYOUT_RUN)

HANDOFF_SPEFS  := $(foreach corner,$(PNR_CORNERS),$(HANDOFF_DIR)/lre_top_$(corner).spef)
HANDOFF_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(PNR_CORNERS), \
                    $(HANDOFF_DIR)/lre_top_$(mode)_$(corner).lib))
HANDOFF_SDCS   := $(foreach mode,$(PNR_MODES),$(HANDOFF_DIR)/sdc/lre_$(mode).sdc)
HANDOFF_VIEWS  := $(HANDOFF_DIR)/lre_top.gds $(HANDOFF_DIR)/lre_top.lef $(HANDOFF_DIR)/lre_top.v \
                  $(HANDOFF_DIR)/lre_top_pg.v $(HANDOFF_SPEFS) $(HANDOFF_MODELS) $(HANDOFF_SDCS)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)

$(HANDOFF_HASH): FORCE
	@mkdir -p $(@D)
	@for file in $(HANDOFF_DATABASE); do \
	  test -f $$file || { echo "$$file is missing: the layout must reach GDS before the hand-off"; exit 1; }; \
	done
	@sha256sum $(HANDOFF_DATABASE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(HANDOFF_DIR)/lre_top.gds: $(HANDOFF_HASH)
	cp $(LAYOUT_DIR)/final.gds $@

$(HANDOFF_DIR)/sdc/lre_%.sdc: $(HANDOFF_HASH) flow/handoff_constraints.tcl $(PNR_SDCS)
	@mkdir -p $(@D)
	PNR_MODE=$* $(HANDOFF_RUN) flow/handoff_constraints.tcl > $(HANDOFF_DIR)/constraints_$*.log 2>&1 \
	  || { rm -f $@; tail -n 30 $(HANDOFF_DIR)/constraints_$*.log; exit 1; }

$(HANDOFF_SDC_DIR)/lre_%.sdc: $(HANDOFF_DIR)/sdc/lre_%.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@
	@! grep -q 'set_driving_cell' $@ || { rm -f $@; echo "$@: a set_driving_cell is left"; exit 1; }

$(HANDOFF_DIR)/lre_top.v $(HANDOFF_DIR)/lre_top_pg.v $(HANDOFF_DIR)/lre_top_abstract.lef &: $(HANDOFF_HASH) \
  flow/handoff_design.tcl
	$(HANDOFF_RUN) flow/handoff_design.tcl > $(HANDOFF_DIR)/design.log 2>&1 \
	  || { tail -n 30 $(HANDOFF_DIR)/design.log; exit 1; }

# Antenna areas of the cell pins that each port reaches
$(HANDOFF_DIR)/lre_top.lef: $(HANDOFF_DIR)/lre_top_abstract.lef flow/handoff_antenna.py
	$(PYTHON) flow/handoff_antenna.py --abstract $< --def $(LAYOUT_DIR)/final.def \
	  $(addprefix --lef ,$(GDS_LEFS)) --output $@ || { rm -f $@; exit 1; }

$(HANDOFF_SPEFS) &: $(HANDOFF_HASH) flow/handoff_parasitics.tcl
	PNR_CORNERS='$(PNR_CORNERS)' $(HANDOFF_RUN) flow/handoff_parasitics.tcl > $(HANDOFF_DIR)/parasitics.log 2>&1 \
	  || { rm -f $(HANDOFF_SPEFS); tail -n 30 $(HANDOFF_DIR)/parasitics.log; exit 1; }

# $(call timing_view,MODE,CORNER) writes one Liberty model
define timing_view
$(HANDOFF_DIR)/lre_top_$(1)_$(2).lib: $(HANDOFF_DIR)/lre_top_$(2).spef flow/handoff_timing.tcl \
  $(HANDOFF_SDC_DIR)/lre_$(1).sdc
	PNR_MODE=$(1) PNR_CORNER=$(2) $$(HANDOFF_RUN) flow/handoff_timing.tcl \
	  > $(HANDOFF_DIR)/timing_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(HANDOFF_DIR)/timing_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(PNR_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# ------------------------------------------------------------------
# Hand-off checks
# ------------------------------------------------------------------

# Each view is read back by the open timer and KLayout. The constraints
# must give the same constraints and worst slack as the committed ones
# (1 ps) in one session of both corners; each model must give the
# block's own port arcs of its mode and corner within 5 ps or 3%,
# whichever is larger. The ports cover the foreground, media and AHB
# interfaces, inputs and outputs.
HANDOFF_CHECK_DIR    = $(HANDOFF_DIR)/check
HANDOFF_CHECK_PORTS ?= fg_req_valid fg_req_data[255] mem_rsp_valid ahb_hwdata[0] \
                       fg_req_ready fg_rsp_data[0] mem_cmd_valid ahb_hrdata[31]
HANDOFF_SESSION      = HANDOFF_DIR=$(HANDOFF_DIR) PNR_DIR=$(LAYOUT_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) \
                       PNR_SDC_DIR=$(PNR_SDC_DIR) PNR_THREADS=$(PNR_THREADS) \
                       $(OPENROAD_CMD) -no_init -exit scripts/handoff_session.tcl
HANDOFF_READ_VIEWS   = $(HANDOFF_DIR)/lre_top.v $(HANDOFF_SPEFS) scripts/handoff_session.tcl flow/setup.tcl
CHECK_ABSTRACT       = $(GDS_PYTHON) scripts/check_abstract.py --gds $(HANDOFF_DIR)/lre_top.gds \
                       --tech $(KIT_DIR)/KLayout/asap7.lyt --netlist $(HANDOFF_DIR)/lre_top.v

HANDOFF_CHECK_MODELS := $(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(PNR_CORNERS), \
                          handoff-check-model-$(mode)_$(corner)))

.PHONY: handoff-check handoff-check-abstract handoff-check-case handoff-check-abstract-case
.PHONY: handoff-check-sdc-case handoff-check-model-case

handoff-check: handoff-check-abstract $(foreach mode,$(PNR_MODES),handoff-check-sdc-$(mode)) \
               $(HANDOFF_CHECK_MODELS)

handoff-check-case: handoff-check-abstract-case handoff-check-sdc-case handoff-check-model-case

# The check's status: 1 on a miss, 2 where it could not run
expect_handoff_miss = if [ $$rc -eq 1 ]; then echo "$(1): miss reported as expected"; \
                      else echo "$(1): expected a miss, exit status $$rc"; exit 1; fi

# LEF against GDS and netlist
handoff-check-abstract: $(HANDOFF_DIR)/lre_top.lef $(HANDOFF_DIR)/lre_top.gds $(HANDOFF_DIR)/lre_top.v
	$(CHECK_ABSTRACT) --lef $<

# A copy with one pin moved to another layer and a wider outline
handoff-check-abstract-case: $(HANDOFF_DIR)/lre_top.lef $(HANDOFF_DIR)/lre_top.gds $(HANDOFF_DIR)/lre_top.v
	@mkdir -p $(HANDOFF_CHECK_DIR)
	sed -e '0,/LAYER M4 ;/s//LAYER M5 ;/' -e 's/^  SIZE /  SIZE 1/' $< > $(HANDOFF_CHECK_DIR)/moved_pin.lef
	rc=0; $(CHECK_ABSTRACT) --lef $(HANDOFF_CHECK_DIR)/moved_pin.lef || rc=$$?; \
	  $(call expect_handoff_miss,handoff-check-abstract-case)

# $(call sdc_session,MODE,NAME,SDC) reads one mode's constraints at both corners
define sdc_session
$(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).slack: $(3) $(PNR_SDCS) $(HANDOFF_READ_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_MODE=$(1) CHECK_CORNERS='$(PNR_CORNERS)' CHECK_SDC=$(3) CHECK_OUTPUT=$(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2) \
	  $$(HANDOFF_SESSION) > $(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(HANDOFF_CHECK_DIR)/sdc_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(PNR_MODES), \
  $(eval $(call sdc_session,$(mode),own,$(PNR_SDC_DIR)/lre_$(mode).sdc)) \
  $(eval $(call sdc_session,$(mode),handoff,$(HANDOFF_DIR)/sdc/lre_$(mode).sdc)))

handoff-check-sdc-%: $(HANDOFF_CHECK_DIR)/sdc_%_own.slack $(HANDOFF_CHECK_DIR)/sdc_%_handoff.slack \
  scripts/check_handoff_sdc.py
	$(PYTHON) scripts/check_handoff_sdc.py --reference $(HANDOFF_CHECK_DIR)/sdc_$*_own \
	  --candidate $(HANDOFF_CHECK_DIR)/sdc_$*_handoff --standalone $(HANDOFF_DIR)/sdc/lre_$*.sdc

# The full-rate constraints without the scan_out bound
$(HANDOFF_CHECK_DIR)/no_scan_bound.sdc: $(HANDOFF_DIR)/sdc/lre_full.sdc
	@mkdir -p $(@D)
	grep -v -e '-to \[get_ports scan_out\*\]' $< > $@
	@! cmp -s $< $@ || { echo "$<: no scan_out bound to take out"; exit 1; }

$(eval $(call sdc_session,full,no_scan_bound,$(HANDOFF_CHECK_DIR)/no_scan_bound.sdc))

handoff-check-sdc-case: $(HANDOFF_CHECK_DIR)/sdc_full_own.slack $(HANDOFF_CHECK_DIR)/sdc_full_no_scan_bound.slack \
  scripts/check_handoff_sdc.py
	rc=0; $(PYTHON) scripts/check_handoff_sdc.py --reference $(HANDOFF_CHECK_DIR)/sdc_full_own \
	  --candidate $(HANDOFF_CHECK_DIR)/sdc_full_no_scan_bound --standalone $(HANDOFF_CHECK_DIR)/no_scan_bound.sdc \
	  || rc=$$?; $(call expect_handoff_miss,handoff-check-sdc-case)

# $(call model_session,MODE,CORNER) times the model's ports on the block
define model_session
$(HANDOFF_CHECK_DIR)/model_$(1)_$(2).arcs: $(HANDOFF_SDC_DIR)/lre_$(1).sdc $(HANDOFF_READ_VIEWS)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	CHECK_MODE=$(1) CHECK_CORNERS=$(2) CHECK_SDC=$(HANDOFF_SDC_DIR)/lre_$(1).sdc CHECK_PORTS='$(HANDOFF_CHECK_PORTS)' \
	  CHECK_OUTPUT=$(HANDOFF_CHECK_DIR)/model_$(1)_$(2) $$(HANDOFF_SESSION) > $(HANDOFF_CHECK_DIR)/model_$(1)_$(2).log 2>&1 \
	  || { rm -f $$@; tail -n 30 $(HANDOFF_CHECK_DIR)/model_$(1)_$(2).log; exit 1; }
endef

$(foreach mode,$(HANDOFF_MODEL_MODES),$(foreach corner,$(PNR_CORNERS),$(eval $(call model_session,$(mode),$(corner)))))

handoff-check-model-%: $(HANDOFF_CHECK_DIR)/model_%.arcs $(HANDOFF_DIR)/lre_top_%.lib scripts/check_handoff_models.py
	$(PYTHON) scripts/check_handoff_models.py --lib $(HANDOFF_DIR)/lre_top_$*.lib \
	  --arcs $(HANDOFF_CHECK_DIR)/model_$*.arcs --sdc $(HANDOFF_SDC_DIR)/lre_$(firstword $(subst _, ,$*)).sdc

# The fast-corner model against the block's slow-corner arcs
handoff-check-model-case: $(HANDOFF_CHECK_DIR)/model_full_slow.arcs $(HANDOFF_DIR)/lre_top_full_fast.lib \
  scripts/check_handoff_models.py
	rc=0; $(PYTHON) scripts/check_handoff_models.py --lib $(HANDOFF_DIR)/lre_top_full_fast.lib \
	  --arcs $(HANDOFF_CHECK_DIR)/model_full_slow.arcs --sdc $(HANDOFF_SDC_DIR)/lre_full.sdc \
	  || rc=$$?; $(call expect_handoff_miss,handoff-check-model-case)

# ------------------------------------------------------------------
# XOR and XNOR arcs
# ------------------------------------------------------------------

# The final database is read as it stands and never rebuilt here. The
# case holds one XOR cell whose fast view lacks its B to Y groups, and
# the check must fail on it and name that miss.
ARCS_REPORT   ?= $(LAYOUT_DIR)/arcs.rpt
ARCS_CASE_DIR ?= $(BUILD)/arcs_case
ARCS_CASE      = ARCS_NETLIST=tests/cases/xor_arc.v ARCS_TOP=xor_arc \
                 ARCS_LIBERTY_SLOW=tests/cases/xor_arc_slow.lib ARCS_LIBERTY_FAST=tests/cases/xor_arc_fast.lib \
                 ARCS_REPORT=$(ARCS_CASE_DIR)/arcs.rpt

.PHONY: check-arcs check-arcs-case

check-arcs:
	@mkdir -p $(dir $(ARCS_REPORT))
	ARCS_REPORT=$(ARCS_REPORT) $(LAYOUT_RUN) flow/report_arcs.tcl > $(ARCS_REPORT:.rpt=.log) 2>&1 \
	  || { tail -n 30 $(ARCS_REPORT:.rpt=.log); exit 1; }

check-arcs-case:
	@mkdir -p $(ARCS_CASE_DIR)
	@if $(ARCS_CASE) $(PNR_CMD) -exit flow/report_arcs.tcl > $(ARCS_CASE_DIR)/arcs.log 2>&1; then \
	  echo "check-arcs-case: the check passed a cell without B to Y groups"; exit 1; \
	fi
	grep -q '^miss .*XOR2_CASE B -> Y when A: no fast group' $(ARCS_CASE_DIR)/arcs.rpt
