# FOUR-STATE RESET SIMULATION
# The netlist view reads build/gue_top/1_synth.v and build/gue_lane/1_synth.v
# unless TOP_NETLIST and LANE_NETLIST name others.
FOURSTATE_VIEWS ?= rtl netlist
FOURSTATE_DIR ?= $(BUILD_DIR)/fourstate

fourstate:
	@status=0; \
	for view in $(FOURSTATE_VIEWS); do \
	  FLOW_HOME=$(FLOW_HOME) tests/fourstate/run.sh $$view $(FOURSTATE_DIR)/$$view || status=1; \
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

# THE ECO'D STATE
# The same checks on the ECO'd databases and netlists, each after the ECO
# that it reads: the chip takes these views.
ECO_CHECK_DIR = $(BUILD_DIR)/$(LEVEL)_eco

check-targets-eco:
	@$(MAKE) --no-print-directory eco LEVEL=$(LEVEL)
	@CHECK_DB=$(ECO_CHECK_DIR)/final.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_targets.tcl

vt-mix-eco:
	@$(MAKE) --no-print-directory eco LEVEL=$(LEVEL)
	@CHECK_DB=$(ECO_CHECK_DIR)/final.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_vt_mix.tcl

scan-shift-eco:
	@$(MAKE) --no-print-directory eco LEVEL=$(LEVEL)
	@FLOW_HOME=$(FLOW_HOME) tests/scan_shift/run.sh $(LEVEL) $(ECO_CHECK_DIR)/6_final.v \
	  $(BUILD_DIR)/gue_lane_eco/6_final.v $(BUILD_DIR)/scan_shift_eco/$(LEVEL)

fourstate-eco:
	@$(MAKE) --no-print-directory eco LEVEL=gue_top
	@$(MAKE) --no-print-directory fourstate FOURSTATE_VIEWS=netlist FOURSTATE_DIR=$(BUILD_DIR)/fourstate_eco \
	  TOP_NETLIST=$(BUILD_DIR)/gue_top_eco/6_final.v LANE_NETLIST=$(BUILD_DIR)/gue_lane_eco/6_final.v

.PHONY: check-targets-eco vt-mix-eco scan-shift-eco fourstate-eco

# OWN CHECKS ON BAD INPUTS
# Each own check must fail on a damaged copy of what it reads: the chain
# trace of check-targets on a database with one chain cut, the banned-cell
# count on one with a banned inverter planted, the scan_out gate trace on a
# netlist without its enable, the macro placement check on an ECO'd DEF with
# one lane moved by a site, the LEF check on a top abstract with an M7
# obstruction over a stripe, check-targets on a lane with a macro, a pin and
# a chain out of place, the Vt mix on a lane swapped to SLVT, the four-state
# run on a top whose core reset never arrives, scan shift on three damaged
# lane netlists, and flat timing on cut parasitics and a missing netlist.
FAULT_DIR ?= $(BUILD_DIR)/own_check_faults
FAULT_TOP_DB ?= $(BUILD_DIR)/gue_top/6_final.odb
FAULT_LANE_DB ?= $(BUILD_DIR)/gue_lane/final.odb
FAULT_LANE_PLACED_DB ?= $(BUILD_DIR)/gue_lane/4_place.odb
FAULT_TOP_NETLIST ?= $(BUILD_DIR)/gue_top/6_final.v
FAULT_LANE_NETLIST ?= $(BUILD_DIR)/gue_lane/6_final.v
FAULT_TOP_LEF ?= $(BUILD_DIR)/gue_top/gue_top.lef
FAULT_FROZEN_DEF ?= $(BUILD_DIR)/gue_top/6_final.def
FAULT_ECO_DEF ?= $(BUILD_DIR)/gue_top_eco/6_final.def
SL_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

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
	@python3 tests/cases/cover_stripe.py $(FAULT_TOP_LEF) $(FAULT_DIR)/covered_stripe.lef \
	  $(TOP_M7_RESERVED_PERIOD_UM) $(TOP_M7_RESERVED_WIDTH_UM)
	@if python3 scripts/check_lef_m7.py gue_top $(FAULT_DIR)/covered_stripe.lef \
	    $(TOP_M7_RESERVED_PERIOD_UM) $(TOP_M7_RESERVED_WIDTH_UM) > $(FAULT_DIR)/check_lef_m7.log 2>&1; then \
	  echo "own-check-faults: FAIL, the LEF check passed an M7 obstruction over a stripe"; exit 1; fi
	@grep "^lef-m7: FAIL" $(FAULT_DIR)/check_lef_m7.log
	@CHECK_DB=$(FAULT_LANE_PLACED_DB) DAMAGED_DB=$(FAULT_DIR)/damaged_lane.odb \
	  openroad -no_init -no_splash -exit tests/cases/check_targets_damage.tcl > $(FAULT_DIR)/check_targets_damage.log 2>&1
	@if CHECK_DB=$(FAULT_DIR)/damaged_lane.odb openroad -no_init -no_splash -threads 2 -exit \
	    scripts/check_targets.tcl > $(FAULT_DIR)/check_targets_lane.log 2>&1; then \
	  echo "own-check-faults: FAIL, check-targets passed a damaged lane"; exit 1; fi
	@grep "^FAIL" $(FAULT_DIR)/check_targets_lane.log
	@CHECK_DB=$(FAULT_LANE_DB) DAMAGED_DB=$(FAULT_DIR)/slvt_lane.odb SL_LEF=$(SL_LEF) \
	  openroad -no_init -no_splash -exit tests/cases/vt_mix_slvt_swap.tcl > $(FAULT_DIR)/vt_mix_swap.log 2>&1
	@if CHECK_DB=$(FAULT_DIR)/slvt_lane.odb openroad -no_init -no_splash -threads 2 -exit \
	    scripts/check_vt_mix.tcl > $(FAULT_DIR)/vt_mix.log 2>&1; then \
	  echo "own-check-faults: FAIL, the Vt mix passed a lane swapped to SLVT"; exit 1; fi
	@grep "^vt-mix: FAIL" $(FAULT_DIR)/vt_mix.log
	@python3 tests/cases/fourstate_no_core_reset.py $(FAULT_TOP_NETLIST) $(FAULT_DIR)/no_core_reset.v
	@if $(MAKE) --no-print-directory fourstate FOURSTATE_VIEWS=netlist FOURSTATE_DIR=$(FAULT_DIR)/fourstate \
	    TOP_NETLIST=$(FAULT_DIR)/no_core_reset.v LANE_NETLIST=$(FAULT_LANE_NETLIST) > $(FAULT_DIR)/fourstate.log 2>&1; then \
	  echo "own-check-faults: FAIL, the four-state run passed a top without its core reset"; exit 1; fi
	@grep "^fourstate: FAIL" $(FAULT_DIR)/fourstate.log
	@python3 tests/cases/scan_shift_damage.py $(FAULT_LANE_NETLIST) $(FAULT_DIR)/scan_shift > $(FAULT_DIR)/scan_shift.log 2>&1 || \
	  { tail -5 $(FAULT_DIR)/scan_shift.log; echo "own-check-faults: FAIL, scan shift passed a damaged lane netlist"; exit 1; }
	@grep "failed the check as it must" $(FAULT_DIR)/scan_shift.log
	@tests/cases/flat_timing_damage.sh $(FAULT_DIR)/flat_timing > $(FAULT_DIR)/flat_timing.log 2>&1 || \
	  { tail -5 $(FAULT_DIR)/flat_timing.log; echo "own-check-faults: FAIL, flat timing passed a damaged input"; exit 1; }
	@tail -1 $(FAULT_DIR)/flat_timing.log
	@echo "own-check-faults: PASS, the ten checks fail on their bad inputs"

.PHONY: own-check-faults
