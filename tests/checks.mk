# FOUR-STATE RESET SIMULATION
# The netlist view reads build/gue_top/1_synth.v and build/gue_lane/1_synth.v
# unless TOP_NETLIST and LANE_NETLIST name others.
FOURSTATE_VIEWS ?= rtl netlist

fourstate:
	@status=0; \
	for view in $(FOURSTATE_VIEWS); do \
	  FLOW_HOME=$(FLOW_HOME) tests/fourstate/run.sh $$view $(BUILD_DIR)/fourstate/$$view || status=1; \
	done; \
	exit $$status

# VT MIX
VT_MIX_DB ?= $(firstword $(wildcard $(BUILD_DIR)/$(LEVEL)/final.odb) $(BUILD_DIR)/$(LEVEL)/4_place.odb)

vt-mix:
	@CHECK_DB=$(VT_MIX_DB) openroad -no_init -no_splash -threads 2 -exit scripts/check_vt_mix.tcl

.PHONY: fourstate vt-mix

# SCAN SHIFT SIMULATION
# NETLIST is the level's netlist and LANE_NETLIST the one that the top's lane
# instances take. Both default to the routed netlists.
NETLIST ?= $(BUILD_DIR)/$(LEVEL)/6_final.v
LANE_NETLIST ?= $(BUILD_DIR)/gue_lane/6_final.v
SCAN_SHIFT_DIR ?= $(BUILD_DIR)/scan_shift/$(LEVEL)

scan-shift:
	@FLOW_HOME=$(FLOW_HOME) tests/scan_shift/run.sh $(LEVEL) $(NETLIST) $(LANE_NETLIST) $(SCAN_SHIFT_DIR)

.PHONY: scan-shift

# OWN CHECKS ON BAD INPUTS
# The chain trace must fail on a database with one chain cut, the
# banned-cell count on one with a banned inverter planted, and the macro
# placement check on an ECO'd DEF with one lane moved by a site.
FAULT_DIR ?= $(BUILD_DIR)/own_check_faults
FAULT_TOP_DB ?= $(BUILD_DIR)/gue_top/6_final.odb
FAULT_LANE_DB ?= $(BUILD_DIR)/gue_lane/final.odb
FAULT_TOP_NETLIST ?= $(BUILD_DIR)/gue_top/6_final.v
FAULT_FROZEN_DEF ?= $(BUILD_DIR)/gue_top/6_final.def
FAULT_ECO_DEF ?= $(BUILD_DIR)/gue_top_eco/6_final.def

own-check-faults: kit-eco
	@mkdir -p $(FAULT_DIR)
	@CHECK_DB=$(FAULT_TOP_DB) OUT_DB=$(FAULT_DIR)/broken_chain.odb \
	  openroad -no_init -no_splash -exit tests/cases/break_chain.tcl > $(FAULT_DIR)/break_chain.log 2>&1
	@if CHECK_DB=$(FAULT_DIR)/broken_chain.odb LEVEL=gue_top openroad -no_init -no_splash -threads 2 -exit \
	    scripts/check_targets.tcl > $(FAULT_DIR)/check_targets.log 2>&1; then \
	  echo "own-check-faults: FAIL, check-targets passed a cut chain"; exit 1; fi
	@grep "^FAIL chains" $(FAULT_DIR)/check_targets.log
	@CHECK_DB=$(FAULT_LANE_DB) OUT_DB=$(FAULT_DIR)/planted.odb \
	  openroad -no_init -no_splash -exit tests/cases/plant_banned.tcl > $(FAULT_DIR)/plant_banned.log 2>&1
	@if CHECK_DB=$(FAULT_DIR)/planted.odb BANNED_LIST=$(ECO_KIT_DIR)/banned_cells.list \
	    openroad -no_init -no_splash -threads 2 -exit scripts/count_banned.tcl > $(FAULT_DIR)/count_banned.log 2>&1; then \
	  echo "own-check-faults: FAIL, the banned-cell count passed a planted cell"; exit 1; fi
	@grep "^banned-cells: FAIL" $(FAULT_DIR)/count_banned.log
	@python3 tests/cases/ungate_scan_out.py $(FAULT_TOP_NETLIST) $(FAULT_DIR)/ungated.v
	@if python3 tests/scan_shift/trace_chains.py gue_top $(FAULT_DIR)/ungated.v $(LANE_NETLIST) > $(FAULT_DIR)/trace_chains.log 2>&1; then \
	  echo "own-check-faults: FAIL, the chain trace passed a scan_out gate without its enable"; exit 1; fi
	@grep "breaks at" $(FAULT_DIR)/trace_chains.log
	@python3 tests/cases/move_macro.py $(FAULT_ECO_DEF) $(FAULT_DIR)/moved_macro.def $(MACRO_MASTERS)
	@if python3 scripts/check_macros.py $(FAULT_FROZEN_DEF) $(FAULT_DIR)/moved_macro.def $(MACRO_MASTERS) \
	    > $(FAULT_DIR)/check_macros.log 2>&1; then \
	  echo "own-check-faults: FAIL, the macro placement check passed a moved macro"; exit 1; fi
	@grep "^macro-placement: FAIL" $(FAULT_DIR)/check_macros.log
	@echo "own-check-faults: PASS, the four checks fail on their bad inputs"

.PHONY: own-check-faults
