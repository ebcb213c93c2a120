# ------------------------------------------------------------------
# synth.mk: synthesis and equivalence rules
# ------------------------------------------------------------------

# ==================================================================
# Synthesis
# ==================================================================

BUILD       ?= build
SYNTH_DIR   := $(BUILD)/synth
SYNTH_SDC   := constraints/lre_full.sdc
RTL_FILES   := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_INPUTS := design.json $(RTL_FILES) $(wildcard constraints/*.sdc) \
                tools/synth.tcl tools/synth.mk /opt/signoff/sdc.tcl

.PHONY: synth eqcheck FORCE

synth: $(SYNTH_DIR)/lre_top.v

# The stamp holds a hash of the inputs and is rewritten only when it
# changes, so the netlist follows content, not dates.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ $(SYNTH_CMD) --version; sha256sum $(SYNTH_INPUTS); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/lre_top.v: $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_CMD) tools/synth.tcl $(SYNTH_DIR) $(SYNTH_THREADS) $(SYNTH_SDC) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { rm -f $@; tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@cat $(SYNTH_DIR)/cell_counts.txt
	@tail -3 $(SYNTH_DIR)/timing.txt

# ==================================================================
# Equivalence of the RTL and a netlist
# ==================================================================

# The checker refuses links and inputs in its own folder, so it runs in
# the real build folder with its inputs one level below.
EQ_NETLIST  ?= $(SYNTH_DIR)/lre_top.v
comma       := ,
empty       :=
space       := $(empty) $(empty)
EQ_DIR      ?= $(BUILD)/eqcheck
EQ_LIB_DIR  := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS     := $(foreach vt,RVT LVT SLVT,$(EQ_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
               $(foreach vt,RVT LVT SLVT,$(foreach group,INVBUF_$(vt)_SS_nldm_220122 \
                 SIMPLE_$(vt)_SS_nldm_211120 AO_$(vt)_SS_nldm_211120 OA_$(vt)_SS_nldm_211120, \
                 $(EQ_LIB_DIR)/asap7sc7p5t_$(group).lib.gz)) \
               $(EQ_LIB_DIR)/fakeregfile_128x64.lib $(EQ_LIB_DIR)/fakeram_256x64.lib \
               $(EQ_LIB_DIR)/fakeram7_64x256.lib

eqcheck: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH_CMD) ref --top lre_top $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --threads $(SYNTH_THREADS) -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1
	python3 tools/eq_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: lre_top"; \
	  echo "verilog_design2_top: lre_top"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_pll_a, clk_pll_b, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status

# ==================================================================
# Equivalence of two netlists
# ==================================================================

# A layout's netlist against the synthesized one. With the synthesized
# netlist proven equal to the RTL above, the two proofs carry the RTL to
# the layout. Registers are free, as above, and the scan outputs are
# taken off both sides.
EQ_GOLDEN ?= $(SYNTH_DIR)/lre_top.v

.PHONY: eqcheck-netlist
eqcheck-netlist: $(EQ_NETLIST) $(EQ_GOLDEN)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	python3 tools/eq_netlist.py $(EQ_GOLDEN) $(EQ_DIR)/in/golden.v scan_out
	python3 tools/eq_netlist.py $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v scan_out
	{ echo "input_paths: ['in/golden.v', 'in/netlist.v']"; \
	  echo "verilog_design1_top: lre_top"; \
	  echo "verilog_design2_top: lre_top"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk_pll_a, clk_pll_b, hclk, scan_clk]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; } > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQUIV_CMD) --config job.yaml > eqcheck.log 2>&1; \
	  status=$$?; tail -5 eqcheck.log; exit $$status
