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
