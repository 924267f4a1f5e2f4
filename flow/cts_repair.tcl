source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
# With the tree built, the port budgets count from the registers' mean clock
# arrival.
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/5_cts.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)
estimate_parasitics -placement

if {$level eq "gue_top"} {
  source $::env(FLOW_DIR)/cts_top.tcl
}

report_level_timing $reports/cts.rpt
tee -file $reports/cts.rpt -append {report_clock_skew}

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
detailed_placement
check_placement -verbose
global_connect

check_timing_setup
check_supplies

# REPORTS
estimate_parasitics -placement
report_level_timing $reports/cts_repair.rpt

write_db $out/5_cts_repair.odb
