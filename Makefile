LEVEL ?= gue_lane
FLOW_HOME ?= /opt/orfs/flow
BUILD_DIR ?= build

include flow/settings.mk
ifneq ($(wildcard model/model.mk),)
include model/model.mk
endif

export FLOW_HOME LEVEL
export FLOW_DIR := $(CURDIR)/flow
export LEVEL_DIR := $(abspath $(BUILD_DIR)/$(LEVEL))
export LANE_DIR := $(abspath $(BUILD_DIR)/gue_lane)
export KIT_DIR := $(abspath $(BUILD_DIR)/kit)

STAGE := scripts/stage.sh
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

# DESIGN
ifeq ($(LEVEL),gue_lane)
RTL_DIRS := rtl/common rtl/lane
BLACK_BOXES :=
LEVEL_SHORT := lane
LEVEL_VIEWS :=
MACRO_CHANNEL_MIN_UM := $(LANE_CHANNEL_MIN_UM)
else ifeq ($(LEVEL),gue_top)
RTL_DIRS := rtl/common rtl/lane rtl/top
BLACK_BOXES := gue_lane
LEVEL_SHORT := top
MACRO_CHANNEL_MIN_UM := $(TOP_MACRO_CHANNEL_MIN_UM)
LEVEL_VIEWS = $(LANE_DIR)/gue_lane.lef $(LANE_DIR)/gue_lane_SS.lib $(LANE_DIR)/gue_lane_FF.lib
else
$(error LEVEL must be gue_lane or gue_top)
endif
export RTL_DIRS BLACK_BOXES MACRO_CHANNEL_MIN_UM
RTL_FILES = $(wildcard $(addsuffix /*.sv,$(RTL_DIRS)))

SDC_gue_lane ?= constraints/gue_lane.func.sdc
SDC_gue_top ?= constraints/gue_top.func.sdc
export SDC_FILE := $(abspath $(SDC_$(LEVEL)))

# KIT COPIES
# Unpacked once under build/ because ABC reads no compressed Liberty.
KIT_LIBS := $(foreach corner,SS TT FF,$(foreach vt,$(VT_LIST), \
  $(foreach family,AO OA SIMPLE,asap7sc7p5t_$(family)_$(vt)VT_$(corner)_nldm_211120.lib) \
  asap7sc7p5t_INVBUF_$(vt)VT_$(corner)_nldm_220122.lib) \
  asap7sc7p5t_SEQ_LVT_$(corner)_nldm_220123.lib)
KIT_FILES := $(addprefix $(KIT_DIR)/,$(KIT_LIBS))

$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.tmp && mv $@.tmp $@

$(KIT_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit: $(KIT_FILES)

# STAGES
# Settings enter each stage's hash by value, so a comment in the settings
# file redoes nothing.
KIT_SETTINGS = $(PLATFORM_DIR) $(VT_LIST) $(MACRO_NAMES) $(THREADS)
SYNTH_SETTINGS = $(KIT_SETTINGS) | $(DONT_USE) | $(SYNTH_ABC_PERIOD_PS) | $(CQ_DEPTH) | $(BLACK_BOXES) | $(RTL_DIRS)
FLOORPLAN_SETTINGS = $(KIT_SETTINGS) | $(LANE_UTILIZATION) $(LANE_ASPECT) $(LANE_CHANNEL_MIN_UM) $(LANE_TAG_PATTERN) \
  $(LANE_PIN_GROUPS) | $(TOP_LANE_CHANNEL_UM) $(TOP_BAND_UM) $(TOP_BAND_CLEARANCE_UM) $(TOP_SPILL_CHANNEL_UM) \
  $(TOP_M7_RESERVED_PERIOD_UM) $(TOP_M7_RESERVED_WIDTH_UM)
PLACE_SETTINGS = $(KIT_SETTINGS) | $(LANE_ROUTING_LAYERS) $(TOP_ROUTING_LAYERS) $(GUE_TEST_PINS) $(TEST_PINS) $(PLACE_DENSITY) $(SCAN_SYNC_FIRST) $(MACRO_CHANNEL_MIN_UM) $(DONT_USE)
COMMON_TCL = flow/kit.tcl

synth: kit
	@$(STAGE) 1_synth $(LEVEL_DIR)/1_synth.v "$(RTL_FILES) flow/synth.tcl $(COMMON_TCL)" \
	  "$(SYNTH_SETTINGS)" yosys -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$$|Chip area" $(LEVEL_DIR)/reports/synth_stat.rpt

floorplan: synth $(if $(filter gue_top,$(LEVEL)),lane-views)
	@$(STAGE) 2_floorplan $(LEVEL_DIR)/2_floorplan.odb \
	  "$(LEVEL_DIR)/1_synth.v $(LEVEL_VIEWS) flow/floorplan_$(LEVEL_SHORT).tcl flow/scan.tcl $(COMMON_TCL)" \
	  "$(FLOORPLAN_SETTINGS)" $(OPENROAD) flow/floorplan_$(LEVEL_SHORT).tcl

pdn: floorplan
	@$(STAGE) 3_pdn $(LEVEL_DIR)/3_pdn.odb \
	  "$(LEVEL_DIR)/2_floorplan.odb flow/pdn_$(LEVEL_SHORT).tcl flow/checks.tcl $(COMMON_TCL)" \
	  "$(KIT_SETTINGS)" $(OPENROAD) flow/pdn_$(LEVEL_SHORT).tcl

place: pdn
	@$(STAGE) 4_place $(LEVEL_DIR)/4_place.odb \
	  "$(LEVEL_DIR)/3_pdn.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/place.tcl flow/scan.tcl flow/checks.tcl $(COMMON_TCL)" \
	  "$(PLACE_SETTINGS)" $(OPENROAD) flow/place.tcl

# PICTURE OF THE PLACED LEVEL
image: place
	@$(STAGE) 4_image $(LEVEL_DIR)/4_place.png "$(LEVEL_DIR)/4_place.odb flow/image.tcl" "" \
	  env QT_QPA_PLATFORM=offscreen ODB=$(LEVEL_DIR)/4_place.odb IMAGE=$(LEVEL_DIR)/4_place.png \
	  openroad -no_init -no_splash -gui flow/image.tcl

# LANE VIEWS FOR THE TOP
# Each Liberty model is written in a session with its own corner alone, since
# a session with both gives the fast view the slow clock-to-output.
abstract:
	@test "$(LEVEL)" = gue_lane || { echo "abstract: LEVEL must be gue_lane"; exit 1; }
	@$(MAKE) --no-print-directory place LEVEL=gue_lane
	@$(STAGE) 5_abstract_lef $(LEVEL_DIR)/gue_lane.lef \
	  "$(LEVEL_DIR)/4_place.odb flow/abstract.tcl $(COMMON_TCL)" "$(KIT_SETTINGS) lef" \
	  $(OPENROAD) flow/abstract.tcl
	@for corner in SS TT FF; do \
	  $(STAGE) 5_abstract_$$corner $(LEVEL_DIR)/gue_lane_$$corner.lib \
	    "$(LEVEL_DIR)/4_place.odb $(SDC_FILE) flow/abstract.tcl $(COMMON_TCL)" "$(KIT_SETTINGS) lib $$corner" \
	    env VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

lane-views:
	@$(MAKE) --no-print-directory abstract LEVEL=gue_lane

# CI
ci-flow:
	@$(MAKE) --no-print-directory place LEVEL=gue_lane

.PHONY: kit synth floorplan pdn place image abstract lane-views ci-flow check-targets ci

# OWN CHECKS
include tests/checks.mk

check-targets: place
	@CHECK_DB=$(LEVEL_DIR)/4_place.odb openroad -no_init -no_splash -threads 2 -exit scripts/check_targets.tcl

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, so one run shows every miss.
# The flow exports GUE_TEST_PINS to leave scan_en and test_mode free for
# repair; sign-off must read the SDC as the chip runs, so it is unset there.
SIGNOFF_OUT = $(BUILD_DIR)/signoff
CI_STEPS = \
  "env -u GUE_TEST_PINS signoff run signoff/gue_top.toml --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/ci_top_function" \
  "env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_function" \
  "$(MAKE) --no-print-directory ci-flow" \
  "$(MAKE) --no-print-directory check-targets LEVEL=gue_lane" \
  "env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --early $(BUILD_DIR)/gue_lane/4_place.odb --out $(SIGNOFF_OUT)/ci_lane_early" \
  "$(MAKE) --no-print-directory lane-views" \
  "$(MAKE) --no-print-directory synth LEVEL=gue_top" \
  "env -u GUE_TEST_PINS signoff run signoff/gue_top.toml --early $(BUILD_DIR)/gue_top/1_synth.v --out $(SIGNOFF_OUT)/ci_top_early" \
  "$(MAKE) --no-print-directory fourstate FOURSTATE_VIEWS=rtl"

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "ci: $$step"; \
	  if sh -c "$$step"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "ci: FAILED $$step"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
