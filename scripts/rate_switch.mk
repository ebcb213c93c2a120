# ------------------------------------------------------------------
# rate_switch.mk: rate switching on the routed netlist
# ------------------------------------------------------------------

# Included from the top Makefile after scripts/checks.mk, which gives
# the cell models, the simulator call and expect_miss.

# Every cell switches without delay except the flops, which take 10 ps
# from clock to output. Wires have no delay, since no SDF is read, so
# the phases seen here are logical only. Their static figures come
# from timing analysis of the layout.

RATE_SWITCH_NETLIST      ?= $(LAYOUT_DIR)/final.v
RATE_SWITCH_DIR          ?= $(BUILD)/rate_switch
RATE_SWITCH_BENCH_SEEDS  ?= 10
RATE_SWITCH_MUX_SEEDS    ?= 1 2 3 4

.PHONY: check-rate-switch check-rate-switch-case

RATE_SWITCH_MODELS     = $(CHECKS)/kit_cells.v $(GATE_MODELS) $(SRAM_MODELS)
RATE_SWITCH_MUX_BENCH  = tb/lre_tb_pkg.sv tb/lre_tb_clock_check.sv tb/lre_tb_handover_check.sv \
                         tb/lre_netlist_clk_mux_tb.sv
RATE_SWITCH_TOP_BENCH  = $(CHECK_BENCH) tb/lre_tb_handover_check.sv tb/lre_netlist_rate_tb.sv

# $(call rate_switch_run,FILES,TOP,PLUSARGS,NAME): status 0 on BENCH
# PASS, 1 on a failed check, 2 on a run without a verdict
rate_switch_run = printf '%s\n' $(1) > $(RATE_SWITCH_DIR)/$(4)_files.f; \
  $(call CHECK_SIM,$(RATE_SWITCH_DIR)/$(4)_files.f,$(2),$(3)) > $(RATE_SWITCH_DIR)/$(4).log 2>&1; rc=$$?; \
  grep -E '^(ERROR|STATS|FIGURE|RATE|seed|shortest|core mux|longest)' $(RATE_SWITCH_DIR)/$(4).log | head -30; \
  if grep -qE '^(BENCH FAIL|ERROR )' $(RATE_SWITCH_DIR)/$(4).log; then rc=1; \
  elif [ $$rc -eq 0 ] && grep -qx 'BENCH PASS' $(RATE_SWITCH_DIR)/$(4).log; then rc=0; \
  else tail -20 $(RATE_SWITCH_DIR)/$(4).log; \
    echo "check_rate_switch: no verdict in $(RATE_SWITCH_DIR)/$(4).log"; rc=2; fi; \
  echo "check_rate_switch: $(4) exit status $$rc"

# ==================================================================
# Testbench run and clock mux stimulus on the netlist
# ==================================================================

# The status is the worst of all runs
check-rate-switch: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@test -s $(RATE_SWITCH_NETLIST) || { echo "check_rate_switch: no netlist $(RATE_SWITCH_NETLIST)"; exit 2; }
	@mkdir -p $(RATE_SWITCH_DIR)
	@echo "check_rate_switch: netlist $(RATE_SWITCH_NETLIST)"
	@status=0; \
	for seed in $(RATE_SWITCH_BENCH_SEEDS); do \
	  $(call rate_switch_run,$(RATE_SWITCH_MODELS) $(RATE_SWITCH_NETLIST) $(RATE_SWITCH_TOP_BENCH),\
	    lre_netlist_rate_tb,+test=rate_switch +seed=$$seed,bench_seed$${seed}); \
	  [ $$rc -le $$status ] || status=$$rc; \
	done; \
	for seed in $(RATE_SWITCH_MUX_SEEDS); do \
	  $(call rate_switch_run,$(RATE_SWITCH_MODELS) $(RATE_SWITCH_NETLIST) $(RATE_SWITCH_MUX_BENCH),\
	    lre_netlist_clk_mux_tb,+seed=$$seed,mux_seed$${seed}); \
	  [ $$rc -le $$status ] || status=$$rc; \
	done; \
	if [ $$status -eq 0 ]; then echo "check_rate_switch: PASS"; else echo "check_rate_switch: FAIL"; fi; \
	exit $$status

# The case top selects its PLL clock with a plain AND-OR, so the
# stimulus must report a short phase
check-rate-switch-case: $(CHECKS)/kit_cells.v $(CHECKS)/gate_models_vt.v
	@mkdir -p $(RATE_SWITCH_DIR)
	@$(call rate_switch_run,$(CHECKS)/kit_cells.v $(GATE_MODELS) tests/cases/clock_mux_glitch.v \
	  $(RATE_SWITCH_MUX_BENCH),lre_netlist_clk_mux_tb,+seed=1,case); \
	grep -q ' phase of ' $(RATE_SWITCH_DIR)/case.log || rc=0; $(call expect_miss,check_rate_switch)
