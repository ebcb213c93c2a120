# ------------------------------------------------------------------
# fabric_release.mk: AHB slave runs around the fabric reset
# ------------------------------------------------------------------

ifndef CHECK_SIM
include tools/tools.mk
endif

BUILD  ?= build
PYTHON ?= python3

.PHONY: fabric-release fabric-release-case fabric-window-case

FABRIC_RELEASE_DIR    ?= $(BUILD)/fabric_release
FABRIC_RELEASE_TESTS  := fabric_release fabric_reset fabric_reassert
FABRIC_RELEASE_PERIOD := +period_ns=0.8333
FABRIC_RELEASE_MODELS := $(wildcard tb/cells/*.sv) $(wildcard model/sram/*.sv)

# Release 1.2 is the frozen RTL with the walker patch alone
FABRIC_RELEASE_OLD_DIR   := $(FABRIC_RELEASE_DIR)/release_1_2
FABRIC_RELEASE_OLD_PATCH := eco/lre_walker_superseding.patch
FABRIC_RELEASE_OLD_TESTS := fabric_release fabric_reset

# Release 1.3 adds the first patch of the slave
FABRIC_WINDOW_OLD_DIR   := $(FABRIC_RELEASE_DIR)/release_1_3
FABRIC_WINDOW_OLD_PATCH := eco/lre_walker_superseding.patch eco/lre_regs_fabric_release.patch
FABRIC_WINDOW_OLD_TESTS := fabric_reassert

# The message that each run must fail with on release 1.2: a write lost
# or a stale read in the first cycles after hresetn, and HREADYOUT low
# while hresetn is low
FABRIC_RELEASE_MISS_fabric_release := fabric release, .*(answered OKAY without effect|the value read before the reset)
FABRIC_RELEASE_MISS_fabric_reset   := fabric reset .*: ahb_hreadyout 0 and ahb_hresp . while hresetn is low

# The message that the run must fail with on release 1.3: a register
# that took the HWDATA of a new hresetn
FABRIC_RELEASE_MISS_fabric_reassert := fabric reassert, .*neither the old value nor the written one

# $(call FABRIC_RELEASE_FILES,DESCRIPTION,FOLDER): the file list of a
# design description with its rtl/ read from FOLDER, then the models
# and the bench of design.json
FABRIC_RELEASE_FILES = $(PYTHON) -c 'import json, sys; \
  d = json.load(open(sys.argv[1])); bench = json.load(open("design.json"))["bench"]["files"]; \
  rtl = [f.replace("rtl/", sys.argv[2] + "/", 1) if f.startswith("rtl/") else f for f in d["files"]]; \
  print("\n".join(rtl + sys.argv[3:] + bench))' $(1) $(2) $(FABRIC_RELEASE_MODELS)

# $(call FABRIC_RELEASE_RUN,FILE_LIST,DIR,TESTS): runs each test with
# its seed from tb/runs.txt, and sets runs to the names run
FABRIC_RELEASE_RUN = \
  runs=""; \
  for test in $(3); do \
    plusargs=$$(grep -m 1 "^+test=$$test +seed=[0-9]*$$" tb/runs.txt); \
    [ -n "$$plusargs" ] || { echo "$$test: no run in tb/runs.txt"; exit 2; }; \
    log=$(2)/$$test.log; start=$$(date +%s); \
    $(call CHECK_SIM,$(1),lre_tb,$$plusargs $(FABRIC_RELEASE_PERIOD)) > $$log 2>&1; echo $$? > $$log.rc; \
    echo $$(( $$(date +%s) - start )) > $$log.seconds; \
    runs="$$runs $$test"; \
  done

# ==================================================================
# The block's current RTL
# ==================================================================

# Every run must end in BENCH PASS on the copy that make eco-rtl writes
fabric-release: eco-rtl
	@mkdir -p $(FABRIC_RELEASE_DIR)/current
	@test -f "$(ECO_DESIGN)" || { echo "fabric release: no design description $(ECO_DESIGN)"; exit 2; }
	@! cmp -s rtl/lre_regs.sv $(ECO_RTL_DIR)/lre_regs.sv \
	  || { echo "fabric release: $(ECO_RTL_DIR)/lre_regs.sv is the frozen slave"; exit 2; }
	@$(call FABRIC_RELEASE_FILES,$(ECO_DESIGN),$(ECO_RTL_DIR)) > $(FABRIC_RELEASE_DIR)/current/files.f \
	  || { echo "fabric release: no file list"; exit 2; }
	@dir=$(FABRIC_RELEASE_DIR)/current; \
	$(call FABRIC_RELEASE_RUN,$$dir/files.f,$$dir,$(FABRIC_RELEASE_TESTS)); \
	status=0; \
	for test in $$runs; do \
	  log=$$dir/$$test.log; \
	  if [ $$(cat $$log.rc) -eq 0 ] && grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "$$test: PASS in $$(cat $$log.seconds) s"; \
	  else \
	    grep -m 3 '^ERROR' $$log; echo "$$test: FAIL (exit $$(cat $$log.rc)), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ==================================================================
# Release 1.2
# ==================================================================

# Every run must fail on release 1.2's RTL, with its own message
fabric-release-case:
	@rm -rf $(FABRIC_RELEASE_OLD_DIR) && mkdir -p $(FABRIC_RELEASE_OLD_DIR)/rtl
	@cp rtl/*.sv $(FABRIC_RELEASE_OLD_DIR)/rtl/
	@patch -d $(FABRIC_RELEASE_OLD_DIR) -p1 -F 0 --no-backup-if-mismatch -i $(abspath $(FABRIC_RELEASE_OLD_PATCH)) \
	  > $(FABRIC_RELEASE_OLD_DIR)/patch.log 2>&1 \
	  && ! grep -q -i 'offset\|fuzz\|hunk' $(FABRIC_RELEASE_OLD_DIR)/patch.log \
	  || { cat $(FABRIC_RELEASE_OLD_DIR)/patch.log; echo "fabric release case: the walker patch did not apply"; exit 2; }
	@cmp -s rtl/lre_regs.sv $(FABRIC_RELEASE_OLD_DIR)/rtl/lre_regs.sv \
	  || { echo "fabric release case: the walker patch changed lre_regs.sv"; exit 2; }
	@$(call FABRIC_RELEASE_FILES,design.json,$(FABRIC_RELEASE_OLD_DIR)/rtl) > $(FABRIC_RELEASE_OLD_DIR)/files.f \
	  || { echo "fabric release case: no file list"; exit 2; }
	@dir=$(FABRIC_RELEASE_OLD_DIR); \
	$(call FABRIC_RELEASE_RUN,$$dir/files.f,$$dir,$(FABRIC_RELEASE_OLD_TESTS)); \
	status=0; \
	for test in $$runs; do \
	  log=$$dir/$$test.log; \
	  case $$test in \
	    fabric_release) miss='$(FABRIC_RELEASE_MISS_fabric_release)' ;; \
	    fabric_reset)   miss='$(FABRIC_RELEASE_MISS_fabric_reset)' ;; \
	  esac; \
	  if [ $$(cat $$log.rc) -ne 0 ] && grep -qx 'BENCH FAIL' $$log && grep -q -E "^ERROR .*$$miss" $$log; then \
	    grep -m 1 -E "^ERROR .*$$miss" $$log; \
	    echo "$$test: fails on release 1.2 as expected"; \
	  elif grep -qx 'BENCH FAIL' $$log; then \
	    grep -m 3 '^ERROR' $$log; echo "$$test: fails on release 1.2 without the expected message, see $$log"; status=1; \
	  else \
	    echo "$$test: no failure on release 1.2 (exit $$(cat $$log.rc)), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status

# ==================================================================
# Release 1.3
# ==================================================================

# The run must fail on release 1.3's RTL, with its own message
fabric-window-case:
	@rm -rf $(FABRIC_WINDOW_OLD_DIR) && mkdir -p $(FABRIC_WINDOW_OLD_DIR)/rtl
	@cp rtl/*.sv $(FABRIC_WINDOW_OLD_DIR)/rtl/
	@for patch in $(abspath $(FABRIC_WINDOW_OLD_PATCH)); do \
	  patch -d $(FABRIC_WINDOW_OLD_DIR) -p1 -F 0 --no-backup-if-mismatch -i $$patch || exit 1; \
	done > $(FABRIC_WINDOW_OLD_DIR)/patch.log 2>&1 \
	  && ! grep -q -i 'offset\|fuzz\|hunk' $(FABRIC_WINDOW_OLD_DIR)/patch.log \
	  || { cat $(FABRIC_WINDOW_OLD_DIR)/patch.log; echo "fabric window case: the patches of release 1.3 did not apply"; exit 2; }
	@! cmp -s rtl/lre_regs.sv $(FABRIC_WINDOW_OLD_DIR)/rtl/lre_regs.sv \
	  || { echo "fabric window case: lre_regs.sv is the frozen slave"; exit 2; }
	@$(call FABRIC_RELEASE_FILES,design.json,$(FABRIC_WINDOW_OLD_DIR)/rtl) > $(FABRIC_WINDOW_OLD_DIR)/files.f \
	  || { echo "fabric window case: no file list"; exit 2; }
	@dir=$(FABRIC_WINDOW_OLD_DIR); \
	$(call FABRIC_RELEASE_RUN,$$dir/files.f,$$dir,$(FABRIC_WINDOW_OLD_TESTS)); \
	status=0; \
	for test in $$runs; do \
	  log=$$dir/$$test.log; \
	  miss='$(FABRIC_RELEASE_MISS_fabric_reassert)'; \
	  if [ $$(cat $$log.rc) -ne 0 ] && grep -qx 'BENCH FAIL' $$log && grep -q -E "^ERROR .*$$miss" $$log; then \
	    grep -m 1 -E "^ERROR .*$$miss" $$log; \
	    echo "$$test: fails on release 1.3 as expected"; \
	  elif grep -qx 'BENCH FAIL' $$log; then \
	    grep -m 3 '^ERROR' $$log; echo "$$test: fails on release 1.3 without the expected message, see $$log"; status=1; \
	  else \
	    echo "$$test: no failure on release 1.3 (exit $$(cat $$log.rc)), see $$log"; status=1; \
	  fi; \
	done; \
	exit $$status
