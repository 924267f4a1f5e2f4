# LATE KIT UPDATE
# The update is written into copies under build/kit_eco, and each level's
# ECO starts from the frozen level's routed repair stage, in build/LEVEL_eco.
# The frozen flow's scripts do the work, on the updated views: extraction
# with the raised capacitance, repair with the allowed cells only, and the
# incremental route of the nets that changed. The top's ECO reads the one
# ECO'd lane.
ECO_KIT_DIR := $(abspath $(BUILD_DIR)/kit_eco)
ECO_DIR := $(abspath $(BUILD_DIR)/$(LEVEL)_eco)
ECO_LANE_DIR := $(abspath $(BUILD_DIR)/gue_lane_eco)
ECO_RC_SCRIPT_gue_lane := $(ECO_KIT_DIR)/asap7_setRC.tcl
ECO_RC_SCRIPT_gue_top := $(ECO_KIT_DIR)/flow_layer_rc.tcl
ECO_RULES := $(ECO_KIT_DIR)/rcx_patterns.rules
ECO_VIEWS = $(if $(filter gue_top,$(LEVEL)),$(ECO_LANE_DIR)/gue_lane.lef $(ECO_LANE_DIR)/gue_lane_SS.lib $(ECO_LANE_DIR)/gue_lane_FF.lib)
# ECO_ROUTED_REPAIR=0 re-extracts and re-times the routed level without
# repairing it, for a level whose incremental route does not converge.
ECO_ROUTED_REPAIR ?= 1
ECO_ENV = env KIT_DIR=$(ECO_KIT_DIR) LEVEL_DIR=$(ECO_DIR) LANE_DIR=$(ECO_LANE_DIR) \
  RC_SCRIPT=$(ECO_RC_SCRIPT_$(LEVEL)) RCX_RULES=$(ECO_RULES) ROUTED_REPAIR=$(ECO_ROUTED_REPAIR)
ECO_INPUTS = $(ECO_KIT_DIR)/banned_cells.list $(ECO_RULES) $(ECO_RC_SCRIPT_$(LEVEL)) $(ECO_VIEWS)

kit-eco:
	@$(STAGE) eco_kit $(ECO_KIT_DIR)/banned_cells.list \
	  "eco/kit_update.py eco/banned_cells.txt flow/layer_rc.tcl $(RCX_RULES) $(PLATFORM_DIR)/setRC.tcl" "$(LIB_DIR)" \
	  python3 eco/kit_update.py $(LIB_DIR) $(RCX_RULES) $(ECO_KIT_DIR) $(PLATFORM_DIR)/setRC.tcl flow/layer_rc.tcl

# The routed sizing step (flow/routed_size.tcl) sizes up the drivers of
# nets over the slew limit. The frozen flow runs it only after an undo at
# leftover markers; the ECO runs it on the repaired route as well, since the
# top's ECO repair converged without an undo after the kit update and left
# 2 pins over the slew limit (0.325 ns on hold9912/A, clean-signoff-3).
# Both steps serve the top. The lane's ECO passes sign-off without them
# (clean-signoff-3), and on the lane their incremental routes started over
# at DRT-1231 on u_queue.entry_index[187]/SI and then stood at 636 markers
# after two passes of about 6 minutes (lane-eco-3), for one driver sized
# within the slew margin.
ECO_SLEW_STEPS_gue_lane = 0
ECO_SLEW_STEPS_gue_top = 1
# The ECO's last step (eco/eco_repair.tcl) buffers what sizing could not
# mend and delays clock leaves whose port registers arrive more than this
# many ps before the mean arrival at SS; sign-off allows 5% of the period,
# 58.8 ps.
export ROUTED_PORT_SKEW_PS = 50
ECO_SIZE_NOTE = Written by eco/eco.mk: 6_repaired.odb is the route of the ECO repair, for flow/routed_size.tcl.

eco: kit-eco repair $(if $(filter gue_top,$(LEVEL)),lane-eco-views)
	@$(STAGE) eco_start $(ECO_DIR)/6_final.odb "$(LEVEL_DIR)/6_repaired.odb" "" \
	  cp $(LEVEL_DIR)/6_repaired.odb $(ECO_DIR)/6_final.odb
	@$(STAGE) eco_repair $(ECO_DIR)/6_repaired.odb \
	  "$(ECO_DIR)/6_final.odb $(SDC_FILE) $(ECO_INPUTS) flow/extract.tcl flow/routed_repair.tcl flow/routed_undo.tcl flow/routed_size.tcl flow/routed_clock.tcl flow/clock_leaves.tcl $(if $(ECO_VIEWS),$(ECO_LANE_DIR)/gue_lane_TT.lib) eco/eco_repair.tcl eco/port_skew.tcl flow/repair_route.tcl flow/names.tcl flow/checks.tcl $(COMMON_TCL)" \
	  "$(ROUTE_SETTINGS) | $(ROUTED_SLEW_MARGIN) $(SLEW_LIMIT_PS) $(ROUTED_CLOCK_SLEW_PS) $(ROUTED_PORT_SKEW_PS) $(ROUTED_REPAIR_ITERATIONS)$(if $(filter 0,$(ECO_ROUTED_REPAIR)), no repair)$(if $(ROUTED_MAX_WIRE_UM), max wire $(ROUTED_MAX_WIRE_UM))" \
	  $(ECO_ENV) sh -c "EXTRACT_DB=$(ECO_DIR)/6_final.odb EXTRACT_SPEF=$(ECO_DIR)/reports/routed_extracted.spef \
	    $(OPENROAD) flow/extract.tcl && $(OPENROAD) flow/routed_repair.tcl && $(OPENROAD) flow/routed_undo.tcl && \
	    $(if $(filter 1,$(ECO_SLEW_STEPS_$(LEVEL))),{ test -f $(ECO_DIR)/reports/repair_size.todo || echo '$(ECO_SIZE_NOTE)' > $(ECO_DIR)/reports/repair_size.todo; } && )\
	    $(OPENROAD) flow/routed_size.tcl && $(OPENROAD) flow/routed_clock.tcl$(if $(filter 1,$(ECO_SLEW_STEPS_$(LEVEL))), && $(OPENROAD) eco/eco_repair.tcl)"
	@$(STAGE) eco_finish $(ECO_DIR)/6_final.spef \
	  "$(ECO_DIR)/6_repaired.odb $(ECO_INPUTS) flow/finish.tcl flow/names.tcl $(COMMON_TCL)" "$(KIT_SETTINGS)" \
	  $(ECO_ENV) $(OPENROAD) flow/finish.tcl
	@CHECK_DB=$(ECO_DIR)/final.odb BANNED_LIST=$(ECO_KIT_DIR)/banned_cells.list \
	  openroad -no_init -no_splash -threads 2 -exit scripts/count_banned.tcl

ECO_GDS_LIBRARIES = $(KIT_GDS) $(if $(filter gue_top,$(LEVEL)),$(ECO_LANE_DIR)/6_final.gds)
ECO_GDS_LEFS = $(TECH_LEF) $(CELL_LEFS) $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef) \
  $(filter %.lef,$(ECO_VIEWS))

eco-gds: eco $(if $(filter gue_top,$(LEVEL)),lane-eco-gds)
	@$(STAGE) eco_gds $(ECO_DIR)/6_final.gds \
	  "$(ECO_DIR)/6_final.def flow/gds.py $(filter-out $(KIT_GDS),$(ECO_GDS_LIBRARIES)) $(filter %.lef,$(ECO_VIEWS))" \
	  "$(ECO_GDS_LIBRARIES) | $(ECO_GDS_LEFS) | $(GDS_EMPTY_CELLS)" \
	  klayout -zz -r flow/gds.py -rd def_file=$(ECO_DIR)/6_final.def -rd top=$(LEVEL) \
	  -rd out=$(ECO_DIR)/6_final.gds -rd tech=$(KLAYOUT_TECH) -rd "lefs=$(ECO_GDS_LEFS)" \
	  -rd "gds=$(ECO_GDS_LIBRARIES)" -rd "empty=$(GDS_EMPTY_CELLS)"

# Views of the ECO'd level, one corner a session as for the frozen level.
ECO_VIEW_INPUTS = $(ECO_DIR)/final.odb $(ECO_DIR)/6_final.spef $(ECO_INPUTS) flow/abstract.tcl $(COMMON_TCL)

eco-abstract: eco
	@$(STAGE) eco_abstract_lef $(ECO_DIR)/$(LEVEL).lef "$(ECO_VIEW_INPUTS)" "$(KIT_SETTINGS) lef" \
	  $(ECO_ENV) VIEW_STAGE=6_final VIEW_KIND=lef $(OPENROAD) flow/abstract.tcl
	@$(call LEF_M7_CHECK,$(ECO_DIR)/$(LEVEL).lef)
	@for corner in SS TT FF; do \
	  $(STAGE) eco_abstract_$$corner $(ECO_DIR)/$(LEVEL)_$$corner.lib "$(ECO_VIEW_INPUTS) $(SDC_FILE)" \
	    "$(KIT_SETTINGS) lib $$corner" \
	    $(ECO_ENV) VIEW_STAGE=6_final VIEW_KIND=lib VIEW_CORNER=$$corner $(OPENROAD) flow/abstract.tcl || exit 1; \
	done

eco-views: eco-abstract eco-gds
	@for mode in func shift; do \
	  $(STAGE) eco_sdc_$$mode $(ECO_DIR)/$(LEVEL).$$mode.sdc \
	    "$(ECO_VIEW_INPUTS) constraints/$(LEVEL).$$mode.sdc" "$(KIT_SETTINGS) sdc $$mode" \
	    $(ECO_ENV) VIEW_STAGE=6_final VIEW_KIND=sdc VIEW_CORNER=SS VIEW_SDC=constraints/$(LEVEL).$$mode.sdc \
	    VIEW_OUT=$(ECO_DIR)/$(LEVEL).$$mode.sdc $(OPENROAD) flow/abstract.tcl || exit 1; \
	done
	@mkdir -p $(ECO_DIR)/views
	@cp $(ECO_DIR)/$(LEVEL).lef $(ECO_DIR)/$(LEVEL)_SS.lib $(ECO_DIR)/$(LEVEL)_TT.lib \
	  $(ECO_DIR)/$(LEVEL)_FF.lib $(ECO_DIR)/$(LEVEL).func.sdc $(ECO_DIR)/$(LEVEL).shift.sdc $(ECO_DIR)/views/
	@cp $(ECO_DIR)/6_final.gds $(ECO_DIR)/views/$(LEVEL).gds
	@cp $(ECO_DIR)/6_final.v $(ECO_DIR)/views/$(LEVEL).v
	@cp $(ECO_DIR)/6_final.spef $(ECO_DIR)/views/$(LEVEL).spef
	@ls $(ECO_DIR)/views

lane-eco-views:
	@$(MAKE) --no-print-directory eco-abstract LEVEL=gue_lane

lane-eco-gds:
	@$(MAKE) --no-print-directory eco-gds LEVEL=gue_lane

# BANNED CELLS
# Zero instances of the removed cells at both levels in both states.
banned-cells: kit-eco
	@status=0; \
	for db in $(BUILD_DIR)/gue_lane/final.odb $(BUILD_DIR)/gue_top/final.odb \
	    $(BUILD_DIR)/gue_lane_eco/final.odb $(BUILD_DIR)/gue_top_eco/final.odb; do \
	  CHECK_DB=$$db BANNED_LIST=$(ECO_KIT_DIR)/banned_cells.list \
	    openroad -no_init -no_splash -threads 2 -exit scripts/count_banned.tcl || status=1; \
	done; \
	exit $$status

.PHONY: kit-eco eco eco-gds eco-abstract eco-views lane-eco-views lane-eco-gds banned-cells

# MACRO PLACEMENT
# The top's ECO may move the standard cells that its repair resizes, so its
# sign-off configuration holds outline and pins, and this check holds every
# macro and lane instance of both levels to its frozen place, orientation
# and status.
comma := ,
empty :=
space := $(empty) $(empty)
MACRO_MASTERS = $(subst $(space),$(comma),gue_lane $(strip $(MACRO_NAMES)))

macro-placement:
	@status=0; \
	for level in gue_lane gue_top; do \
	  python3 scripts/check_macros.py $(BUILD_DIR)/$$level/6_final.def $(BUILD_DIR)/$${level}_eco/6_final.def \
	    $(MACRO_MASTERS) || status=1; \
	done; \
	exit $$status

.PHONY: macro-placement
