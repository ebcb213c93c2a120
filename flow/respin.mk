# ------------------------------------------------------------------
# respin.mk: settings of the respin and its layout
# ------------------------------------------------------------------

# Included from the top Makefile after eco/eco.mk. The respin takes the
# patched RTL's synthesis (ECO_NETLIST, of the RTL with every patch of
# eco/) through every stage of the frozen flow into its own folder. Its one setting of its own: the block keeps the abstract
# of release 1.0.1 (run r09), so the floorplan takes r09's signal pins
# from flow/r09_pins.tcl in place of those that place_pins would choose
# for the new netlist, which differ. Outline, keep-out, rows, macro
# sites, the clock mux region and the power grid follow from the frozen
# geometry and are r09's without a setting (layout check and sign-off's
# frozen check). Every other stage runs as it does for r09.
RESPIN_DIR     ?= $(BUILD)/respin
RESPIN_NETLIST := $(ECO_NETLIST)
RESPIN_PINS    := flow/r09_pins.tcl
RESPIN_RUN      = PNR_DIR=$(RESPIN_DIR) PNR_NETLIST=$(RESPIN_NETLIST) FLOORPLAN_PINS=$(RESPIN_PINS)

.PHONY: respin-place respin-cts respin-global-route respin-route respin-final respin-gds respin-layout
.PHONY: respin-route-timing respin-pins-check respin-pins-check-case respin-pins-kept respin-pins-kept-case

respin-place: eco-synth
	$(MAKE) place $(RESPIN_RUN)

respin-cts: eco-synth
	$(MAKE) cts $(RESPIN_RUN)

respin-global-route: eco-synth
	$(MAKE) global_route route_timing $(RESPIN_RUN)

respin-route: eco-synth
	$(MAKE) detailed_route $(RESPIN_RUN)

respin-final: eco-synth
	$(MAKE) final $(RESPIN_RUN)

respin-gds: respin-final
	$(MAKE) $(RESPIN_DIR)/final.gds $(RESPIN_RUN)

respin-layout: respin-gds

# The pin list is r09's: written again from r09's final DEF, it must be
# byte for byte the committed one. The case reads the respin's own
# floorplan as place_pins left it, whose pins differ.
R09_DIR ?= $(PNR_DIR)

respin-pins-check:
	$(PYTHON) flow/keep_pins.py --def $(R09_DIR)/final.def --run r09 --output $(RESPIN_PINS) --check

# The respin's routed DEF must hold the listed pins. This needs no
# build of r09, so CI runs it.
respin-pins-kept:
	$(PYTHON) flow/keep_pins.py --def $(RESPIN_DIR)/final.def --run r09 --output $(RESPIN_PINS) --check

# A copy of a DEF with one pin moved by one track must fail the check
RESPIN_PINS_CASE     := tests/cases/pin_moved.sed
RESPIN_PINS_CASE_DIR  = $(RESPIN_DIR)/pins_case

# $(call pins_case,DEF,NAME)
define pins_case
	@mkdir -p $(RESPIN_PINS_CASE_DIR)
	@sed -f $(RESPIN_PINS_CASE) $(1) > $(RESPIN_PINS_CASE_DIR)/$(2).def
	@! cmp -s $(1) $(RESPIN_PINS_CASE_DIR)/$(2).def || { echo "$(2): the edit did not apply"; exit 2; }
	@rc=0; $(PYTHON) flow/keep_pins.py --def $(RESPIN_PINS_CASE_DIR)/$(2).def --run r09 --output $(RESPIN_PINS) \
	  --check || rc=$$?; \
	if [ $$rc -eq 1 ]; then echo "$(2): the moved pin is reported as expected"; \
	else echo "$(2): expected a miss, exit status $$rc"; exit 1; fi
endef

respin-pins-check-case:
	$(call pins_case,$(R09_DIR)/final.def,respin_pins_check_case)

respin-pins-kept-case:
	$(call pins_case,$(RESPIN_DIR)/final.def,respin_pins_kept_case)
