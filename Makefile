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
export THREADS := $(THREADS_$(LEVEL_SHORT))
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit
export SCAN_ENABLE_LEAF_LOADS := $(SCAN_ENABLE_LEAF_LOADS_$(LEVEL_SHORT))
export ROUTE_END_ITERATION := $(ROUTE_END_ITERATION_$(LEVEL_SHORT))
export PLACE_DENSITY := $(PLACE_DENSITY_$(LEVEL_SHORT))
export ROUTE_ALLOW_CONGESTION := $(ROUTE_ALLOW_CONGESTION_$(LEVEL_SHORT))
export ROUTE_CONGESTION_ITERATIONS := $(ROUTE_CONGESTION_ITERATIONS_$(LEVEL_SHORT))
export ROUTE_REPAIR := $(ROUTE_REPAIR_$(LEVEL_SHORT))
export ROUTED_REPAIR := $(ROUTED_REPAIR_$(LEVEL_SHORT))
export ROUTED_MAX_WIRE_UM := $(ROUTED_MAX_WIRE_UM_$(LEVEL_SHORT))
export ROUTE_SLEW_MARGIN := $(ROUTE_SLEW_MARGIN_$(LEVEL_SHORT))
export HOLD_MARGIN_PS := $(HOLD_MARGIN_PS_$(LEVEL_SHORT))
export RC_SCRIPT := $(RC_SCRIPT_$(LEVEL_SHORT))
# Clock gates are cloned at the top only, and the lane's settings stay as
# they were signed off.
export CTS_GATE_SINKS := $(CTS_GATE_SINKS_$(LEVEL_SHORT))
export CTS_MACRO_CLUSTER_SIZE := $(CTS_MACRO_CLUSTER_SIZE_$(LEVEL_SHORT))
export CTS_MACRO_CLUSTER_DIAMETER_UM := $(CTS_MACRO_CLUSTER_DIAMETER_UM_$(LEVEL_SHORT))
TOP_CTS_SETTINGS := $(if $(filter gue_top,$(LEVEL)), | $(CTS_GATE_SINKS) $(PORT_SKEW_TARGET_PS) $(ROUTE_SLEW_MARGIN) \
  $(CTS_MACRO_CLUSTER_SIZE) $(CTS_MACRO_CLUSTER_DIAMETER_UM) $(CHANNEL_BUFFER))
# The top's fitted layer RC is an input of its stages; the kit's file is not.
RC_INPUT := $(if $(filter gue_top,$(LEVEL)),flow/layer_rc.tcl)
TOP_CTS_TCL := $(if $(filter gue_top,$(LEVEL)),flow/cts_top_pre.tcl)
TOP_ROUTE_TCL := $(if $(filter gue_top,$(LEVEL)),flow/route_top.tcl)
TOP_ROUTE_SETTINGS := $(if $(filter gue_top,$(LEVEL)), | $(ROUTE_LONG_NET_UM) $(ROUTE_REPAIR_PASSES))
export CTS_CLUSTER_SIZE := $(CTS_CLUSTER_SIZE_$(LEVEL_SHORT))
export CTS_CLUSTER_DIAMETER_UM := $(CTS_CLUSTER_DIAMETER_UM_$(LEVEL_SHORT))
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
FLOORPLAN_SETTINGS_lane = $(KIT_SETTINGS) | $(LANE_DIE_WIDTH_UM) $(LANE_DIE_HEIGHT_UM) $(LANE_CHANNEL_MIN_UM) \
  $(LANE_TAG_PATTERN) $(LANE_PIN_GROUPS)
FLOORPLAN_SETTINGS_top = $(KIT_SETTINGS) | $(TOP_LANE_CHANNEL_UM) $(TOP_BAND_UM) $(TOP_BAND_CLEARANCE_UM) \
  $(TOP_SPILL_CHANNEL_UM) $(TOP_M7_RESERVED_PERIOD_UM) $(TOP_M7_RESERVED_WIDTH_UM)
FLOORPLAN_SETTINGS = $(FLOORPLAN_SETTINGS_$(LEVEL_SHORT))
PLACE_SETTINGS = $(KIT_SETTINGS) | $(LANE_ROUTING_LAYERS) $(TOP_ROUTING_LAYERS) $(GUE_TEST_PINS) $(TEST_PINS) $(PLACE_DENSITY) $(SCAN_SYNC_FIRST) $(SCAN_ENABLE_BUFFER) $(SCAN_ENABLE_LEAF_LOADS) $(PORT_BUFFER) $(MACRO_CHANNEL_MIN_UM) $(DONT_USE)
CTS_SETTINGS = $(PLACE_SETTINGS) | $(CTS_ROOT_BUFFER) $(CTS_BUFFERS) $(CTS_DELAY_BUFFER) $(CTS_CLUSTER_SIZE) $(CTS_CLUSTER_DIAMETER_UM) $(SETUP_MARGIN_PS) $(HOLD_MARGIN_PS)$(TOP_CTS_SETTINGS)
ROUTE_SETTINGS = $(CTS_SETTINGS) | $(ROUTE_LAYER_ADJUSTMENT) $(ROUTE_END_ITERATION) $(FILL_CELLS) | $(ROUTE_ALLOW_CONGESTION) $(ROUTE_CONGESTION_ITERATIONS) $(ROUTE_REPAIR) $(ROUTE_SLEW_MARGIN)$(TOP_ROUTE_SETTINGS)
COMMON_TCL = flow/kit.tcl

synth: kit
	@$(STAGE) 1_synth $(LEVEL_DIR)/1_synth.v "$(RTL_FILES) flow/synth.tcl $(COMMON_TCL)" \
	  "$(SYNTH_SETTINGS)" yosys -c flow/synth.tcl
	@grep -E "^ +[0-9]+ +[-0-9.E+]+ +cells$$|Chip area" $(LEVEL_DIR)/reports/synth_stat.rpt

floorplan: synth $(if $(filter gue_top,$(LEVEL)),lane-views)
	@$(STAGE) 2_floorplan $(LEVEL_DIR)/2_floorplan.odb \
	  "$(LEVEL_DIR)/1_synth.v $(LEVEL_VIEWS) flow/floorplan_$(LEVEL_SHORT).tcl flow/scan.tcl flow/tracks.tcl $(COMMON_TCL)" \
	  "$(FLOORPLAN_SETTINGS)" $(OPENROAD) flow/floorplan_$(LEVEL_SHORT).tcl

pdn: floorplan
	@$(STAGE) 3_pdn $(LEVEL_DIR)/3_pdn.odb \
	  "$(LEVEL_DIR)/2_floorplan.odb flow/pdn_$(LEVEL_SHORT).tcl flow/checks.tcl $(COMMON_TCL)" \
	  "$(KIT_SETTINGS)" $(OPENROAD) flow/pdn_$(LEVEL_SHORT).tcl

place: pdn
	@$(STAGE) 4_place $(LEVEL_DIR)/4_place.odb \
	  "$(LEVEL_DIR)/3_pdn.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/place.tcl flow/scan.tcl flow/checks.tcl flow/report.tcl $(COMMON_TCL) $(RC_INPUT)" \
	  "$(PLACE_SETTINGS)" $(OPENROAD) flow/place.tcl

cts: place
	@$(STAGE) 5_cts $(LEVEL_DIR)/5_cts.odb \
	  "$(LEVEL_DIR)/4_place.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/cts.tcl flow/checks.tcl flow/scan.tcl $(COMMON_TCL) $(RC_INPUT) $(TOP_CTS_TCL)" \
	  "$(CTS_SETTINGS)" $(OPENROAD) flow/cts.tcl
	@$(STAGE) 5_cts_repair $(LEVEL_DIR)/5_cts_repair.odb \
	  "$(LEVEL_DIR)/5_cts.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/cts_repair.tcl $(if $(filter gue_top,$(LEVEL)),flow/cts_top.tcl) flow/checks.tcl flow/report.tcl $(COMMON_TCL) $(RC_INPUT)" \
	  "$(CTS_SETTINGS)" $(OPENROAD) flow/cts_repair.tcl

route: cts
	@$(STAGE) 6_route $(LEVEL_DIR)/6_final.odb \
	  "$(LEVEL_DIR)/5_cts_repair.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/route.tcl flow/checks.tcl flow/report.tcl $(COMMON_TCL) $(RC_INPUT) $(TOP_ROUTE_TCL)" \
	  "$(ROUTE_SETTINGS)" $(OPENROAD) flow/route.tcl

# Slew and hold once more on the extracted wires, and only the nets that
# change are routed again; where markers stay, the repair is undone at them
# in a session of its own.
repair: route
	@$(STAGE) 6_repair $(LEVEL_DIR)/6_repaired.odb \
	  "$(LEVEL_DIR)/6_final.odb $(SDC_FILE) $(LEVEL_VIEWS) flow/extract.tcl flow/routed_repair.tcl flow/routed_undo.tcl flow/routed_size.tcl flow/routed_clock.tcl flow/clock_leaves.tcl $(if $(LEVEL_VIEWS),$(LANE_DIR)/gue_lane_TT.lib) flow/repair_route.tcl flow/names.tcl flow/checks.tcl $(COMMON_TCL) $(RC_INPUT)" \
	  "$(ROUTE_SETTINGS) | $(ROUTED_REPAIR) $(ROUTED_SLEW_MARGIN) $(SLEW_LIMIT_PS) $(ROUTED_CLOCK_SLEW_PS) $(ROUTED_REPAIR_ITERATIONS) $(RCX_RULES)$(if $(ROUTED_MAX_WIRE_UM), max wire $(ROUTED_MAX_WIRE_UM))" \
	  sh -c "EXTRACT_DB=$(LEVEL_DIR)/6_final.odb EXTRACT_SPEF=$(LEVEL_DIR)/reports/routed_extracted.spef \
	    $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/routed_repair.tcl && $(OPENROAD) flow/routed_undo.tcl && $(OPENROAD) flow/routed_size.tcl && $(OPENROAD) flow/routed_clock.tcl"

finish: repair
	@$(STAGE) 6_finish $(LEVEL_DIR)/6_final.spef \
	  "$(LEVEL_DIR)/6_repaired.odb $(LEVEL_VIEWS) flow/finish.tcl flow/names.tcl $(COMMON_TCL)" \
	  "$(KIT_SETTINGS) $(RCX_RULES)" $(OPENROAD) flow/finish.tcl

# The lane's GDS goes into the top's.
GDS_LIBRARIES = $(KIT_GDS) $(if $(filter gue_top,$(LEVEL)),$(LANE_DIR)/6_final.gds)
GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(filter %.lef,$(LEVEL_VIEWS))

gds: finish $(if $(filter gue_top,$(LEVEL)),lane-gds)
	@$(STAGE) 6_gds $(LEVEL_DIR)/6_final.gds \
	  "$(LEVEL_DIR)/6_final.def flow/gds.py $(filter-out $(KIT_GDS),$(GDS_LIBRARIES)) $(filter %.lef,$(LEVEL_VIEWS))" \
	  "$(GDS_LIBRARIES) | $(GDS_LEFS) | $(GDS_EMPTY_CELLS)" \
	  klayout -zz -r flow/gds.py -rd def_file=$(LEVEL_DIR)/6_final.def -rd top=$(LEVEL) \
	  -rd out=$(LEVEL_DIR)/6_final.gds -rd tech=$(KLAYOUT_TECH) -rd "lefs=$(GDS_LEFS)" \
	  -rd "gds=$(GDS_LIBRARIES)" -rd "empty=$(GDS_EMPTY_CELLS)"

# PICTURES OF THE PLACED AND ROUTED LEVEL
# The README's pictures are copies of these, made by image-routed.
image-routed: finish
	@$(STAGE) 7_image $(LEVEL_DIR)/final.png "$(LEVEL_DIR)/final.odb flow/image.tcl" "" \
	  env QT_QPA_PLATFORM=offscreen ODB=$(LEVEL_DIR)/final.odb IMAGE=$(LEVEL_DIR)/final.png \
	  openroad -no_init -no_splash -gui flow/image.tcl

image: place
	@$(STAGE) 4_image $(LEVEL_DIR)/4_place.png "$(LEVEL_DIR)/4_place.odb flow/image.tcl" "" \
	  env QT_QPA_PLATFORM=offscreen ODB=$(LEVEL_DIR)/4_place.odb IMAGE=$(LEVEL_DIR)/4_place.png \
	  openroad -no_init -no_splash -gui flow/image.tcl

# LANE VIEWS FOR THE TOP
# Each Liberty model is written in a session with its own corner alone, since
# a session with both gives the fast view the slow clock-to-output.
# Views come from the routed level, or from the placed one where CI has only
# placed it (VIEW_STAGE=4_place).
VIEW_STAGE ?= 6_final
LANE_VIEW_STAGE ?= 6_final
VIEW_TARGET_6_final = finish
VIEW_TARGET_4_place = place
VIEW_INPUTS = $(LEVEL_DIR)/$(if $(filter 6_final,$(VIEW_STAGE)),final,$(VIEW_STAGE)).odb $(if $(filter 6_final,$(VIEW_STAGE)),$(LEVEL_DIR)/6_final.spef) \
  $(LEVEL_VIEWS) flow/abstract.tcl $(COMMON_TCL) $(RC_INPUT)
VIEW_SETTINGS = $(KIT_SETTINGS) $(VIEW_STAGE)
# Every LEF written is held to the M7 reservation: at the top no M7 shape
# over a reserved stripe, in the lane no M7 shape at all.
LEF_M7_CHECK = python3 scripts/check_lef_m7.py $(LEVEL) $(1)$(if $(filter gue_top,$(LEVEL)), \
  $(TOP_M7_RESERVED_PERIOD_UM) $(TOP_M7_RESERVED_WIDTH_UM))

abstract:
	@$(MAKE) --no-print-directory $(VIEW_TARGET_$(VIEW_STAGE)) LEVEL=$(LEVEL)
	@$(STAGE) 7_abstract_lef $(LEVEL_DIR)/$(LEVEL).lef "$(VIEW_INPUTS)" "$(VIEW_SETTINGS) lef" \
	  env VIEW_STAGE=$(VIEW_STAGE) VIEW_KIND=lef $(OPENROAD) flow/abstract.tcl
	@$(call LEF_M7_CHECK,$(LEVEL_DIR)/$(LEVEL).lef)
	@for corner in SS TT FF; do \
	  $(STAGE) 7_abstract_$$corner $(LEVEL_DIR)/$(LEVEL)_$$corner.lib "$(VIEW_INPUTS) $(SDC_FILE)" \
	    "$(VIEW_SETTINGS) lib $$corner" \
	    env VIEW_STAGE=$(VIEW_STAGE) VIEW_KIND=lib VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

# HAND-OFF VIEWS
# GDS, LEF, Liberty at each corner, netlist, SPEF, and the SDC of each mode
# with its port budgets resolved against the built tree.
views: abstract gds
	@for mode in func shift; do \
	  $(STAGE) 7_sdc_$$mode $(LEVEL_DIR)/$(LEVEL).$$mode.sdc \
	    "$(VIEW_INPUTS) constraints/$(LEVEL).$$mode.sdc" "$(VIEW_SETTINGS) sdc $$mode" \
	    env VIEW_STAGE=$(VIEW_STAGE) VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SDC=constraints/$(LEVEL).$$mode.sdc \
	    VIEW_OUT=$(LEVEL_DIR)/$(LEVEL).$$mode.sdc $(OPENROAD) flow/abstract.tcl || exit 1; \
	done
	@mkdir -p $(LEVEL_DIR)/views
	@cp $(LEVEL_DIR)/$(LEVEL).lef $(LEVEL_DIR)/$(LEVEL)_SS.lib $(LEVEL_DIR)/$(LEVEL)_TT.lib \
	  $(LEVEL_DIR)/$(LEVEL)_FF.lib $(LEVEL_DIR)/$(LEVEL).func.sdc $(LEVEL_DIR)/$(LEVEL).shift.sdc $(LEVEL_DIR)/views/
	@cp $(LEVEL_DIR)/6_final.gds $(LEVEL_DIR)/views/$(LEVEL).gds
	@cp $(LEVEL_DIR)/6_final.v $(LEVEL_DIR)/views/$(LEVEL).v
	@cp $(LEVEL_DIR)/6_final.spef $(LEVEL_DIR)/views/$(LEVEL).spef
	@ls $(LEVEL_DIR)/views

lane-gds:
	@$(MAKE) --no-print-directory gds LEVEL=gue_lane

lane-views:
	@$(MAKE) --no-print-directory abstract LEVEL=gue_lane VIEW_STAGE=$(LANE_VIEW_STAGE)

# CI
ci-flow:
	@$(MAKE) --no-print-directory place LEVEL=gue_lane

.PHONY: kit synth floorplan pdn place cts route repair finish gds image image-routed abstract views lane-views lane-gds flat-timing flat-timing-eco ir-sources signoff ci-flow check-targets ci

# OWN CHECKS
include tests/checks.mk
include eco/eco.mk

CHECK_STAGE ?= 4_place
CHECK_TARGET_4_place = place
CHECK_TARGET_6_final = route
CHECK_TARGET_final = finish

check-targets: $(CHECK_TARGET_$(CHECK_STAGE))
	@CHECK_DB=$(LEVEL_DIR)/$(CHECK_STAGE).odb openroad -no_init -no_splash -threads 2 -exit scripts/check_targets.tcl

# FLAT TIMING
# The whole hierarchy in OpenSTA, with each lane's parasitics read under its
# instance, at both corners in both modes.
FLAT_TOP_NETLIST ?= $(BUILD_DIR)/gue_top/6_final.v
FLAT_LANE_NETLIST ?= $(BUILD_DIR)/gue_lane/6_final.v
FLAT_TOP_SPEF ?= $(BUILD_DIR)/gue_top/6_final.spef
FLAT_LANE_SPEF ?= $(BUILD_DIR)/gue_lane/6_final.spef
FLAT_DIR ?= $(BUILD_DIR)/flat_timing
# The make target that builds the netlists and parasitics read, run first at
# both levels; every stage whose inputs are unchanged is kept. Empty when the
# caller has built them (flat-timing-eco) or names files of its own.
FLAT_BUILD ?= finish
# The Liberty copies read: the frozen kit, or the updated one for the ECO.
FLAT_KIT_DIR ?= $(KIT_DIR)

flat-timing: kit
	@$(if $(FLAT_BUILD),$(MAKE) --no-print-directory $(FLAT_BUILD) LEVEL=gue_lane && \
	  $(MAKE) --no-print-directory $(FLAT_BUILD) LEVEL=gue_top)
	@mkdir -p $(FLAT_DIR)
	@status=0; \
	for mode in func shift; do \
	  for corner in SS FF; do \
	    env KIT_DIR=$(FLAT_KIT_DIR) FLAT_CORNER=$$corner FLAT_MODE=$$mode TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) \
	      sta -no_init -no_splash -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1; \
	    result=$$?; \
	    grep "^flat-timing:" $(FLAT_DIR)/$$mode.$$corner.log || echo "flat-timing: FAIL, $$mode $$corner gave no result"; \
	    test $$result -eq 0 || status=1; \
	  done; \
	done; \
	exit $$status

# The ECO'd hierarchy, on the updated kit's Liberty: both levels' ECO first,
# then the flat run with nothing left for it to build.
flat-timing-eco:
	@$(MAKE) --no-print-directory eco LEVEL=gue_lane
	@$(MAKE) --no-print-directory eco LEVEL=gue_top
	@$(MAKE) --no-print-directory flat-timing FLAT_BUILD= FLAT_DIR=$(BUILD_DIR)/flat_timing_eco \
	  FLAT_KIT_DIR=$(ECO_KIT_DIR) \
	  FLAT_TOP_NETLIST=$(BUILD_DIR)/gue_top_eco/6_final.v FLAT_LANE_NETLIST=$(BUILD_DIR)/gue_lane_eco/6_final.v \
	  FLAT_TOP_SPEF=$(BUILD_DIR)/gue_top_eco/6_final.spef FLAT_LANE_SPEF=$(BUILD_DIR)/gue_lane_eco/6_final.spef

# IR SOURCES
# The top's bump feed points for sign-off, written from its power grid.
ir-sources:
	@$(MAKE) --no-print-directory pdn LEVEL=gue_top
	@CHECK_DB=$(BUILD_DIR)/gue_top/3_pdn.odb SOURCES_FILE=signoff/gue_top.sources.toml \
	  openroad -no_init -no_splash -threads 2 -exit scripts/ir_sources.tcl

# FULL SIGN-OFF
# Both levels in both states, frozen and after the kit update, from a clean
# checkout to GDS and their hand-off views, then the sign-off command on all
# four and the project's own checks. It takes hours. The lane's frozen views
# come first, since the top is built on them; scripts/signoff.sh then runs
# the rest in branches, each starting as soon as what it reads is built:
# the lane's ECO, sign-off runs and own checks while the top routes, the
# top's frozen views, sign-off run and own checks while its ECO runs, and
# the ECO'd top's last. Each sign-off run beside a build stage uses
# SIGNOFF_CORES cores; the ECO'd top's, which runs when every stage is
# built, uses SIGNOFF_LAST_CORES.
SIGNOFF_CORES ?= 4
SIGNOFF_LAST_CORES ?= 12

signoff:
	@$(MAKE) --no-print-directory views LEVEL=gue_lane
	@env SIGNOFF_MAKE="$(MAKE) --no-print-directory" SIGNOFF_OUT=$(SIGNOFF_OUT) SIGNOFF_CORES=$(SIGNOFF_CORES) SIGNOFF_LAST_CORES=$(SIGNOFF_LAST_CORES) \
	  BUILD_DIR=$(BUILD_DIR) scripts/signoff.sh

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, so one run shows every miss.
# The flow exports GUE_TEST_PINS to leave scan_en and test_mode free for
# repair; sign-off must read the SDC as the chip runs, so it is unset there.
SIGNOFF_OUT = $(BUILD_DIR)/signoff
CI_STEPS = \
  "env -u GUE_TEST_PINS signoff run signoff/gue_top.toml --only lock,design,bench,mutants,coverage --out $(SIGNOFF_OUT)/ci_top_function" \
  "env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_lane_function" \
  "$(MAKE) --no-print-directory ci-flow" \
  "$(MAKE) --no-print-directory check-targets LEVEL=gue_lane" \
  "env -u GUE_TEST_PINS signoff run signoff/gue_lane.toml --early $(BUILD_DIR)/gue_lane/4_place.odb --out $(SIGNOFF_OUT)/ci_lane_early" \
  "$(MAKE) --no-print-directory lane-views LANE_VIEW_STAGE=4_place" \
  "$(MAKE) --no-print-directory synth LEVEL=gue_top LANE_VIEW_STAGE=4_place" \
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
