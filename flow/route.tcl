source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/5_cts_repair.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(RC_SCRIPT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer $::env(ROUTE_LAYER_ADJUSTMENT)
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
pin_access
set congestion [expr {$::env(ROUTE_ALLOW_CONGESTION) ? "-allow_congestion" : ""}]
global_route -congestion_iterations $::env(ROUTE_CONGESTION_ITERATIONS) -verbose {*}$congestion \
  -congestion_report_file $reports/route_congestion_markers.rpt

# REPAIR ON GLOBAL-ROUTE WIRES
# Slew and capacitance first, then setup and hold, each followed by an
# incremental route of the nets that moved. Slew is repaired with a margin,
# since extracted wires read more than the estimate.
if {$::env(ROUTE_REPAIR)} {
  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
  detailed_placement
  global_route -end_incremental

  estimate_parasitics -global_routing
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental
}

if {$level eq "gue_top"} {
  source $::env(FLOW_DIR)/route_top.tcl
}

check_placement -verbose
global_connect
estimate_parasitics -global_routing
report_level_timing $reports/global_route.rpt
write_db $out/5_global_route.odb

# DETAILED ROUTE
detailed_route \
  -output_drc $reports/route_drc.rpt -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

write_db $out/6_route.odb

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies

write_db $out/6_final.odb
