source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
  set clock_layer M5
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
  set clock_layer M5
}
read_db $out/3_pdn.odb
check_macros $::env(MACRO_CHANNEL_MIN_UM)
read_checked_sdc $::env(SDC_FILE)

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
if {$level eq "gue_top"} {
  scan_stitch_top 8 $::env(SCAN_SYNC_FIRST) core_clk u_lane0 u_lane3
} else {
  scan_stitch 8 $::env(SCAN_SYNC_FIRST)
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_timing_setup
check_supplies

# REPORTS
# Slack is given twice: with the test pins free, as the flow repairs, and in
# functional use with them held low, as the design runs.
proc report_slack {report title} {
  foreach scene {SS FF} {
    set corner [sta::find_scene $scene]
    puts $report [format "%-10s %s setup WNS %8.1f ps, TNS %10.1f ps; hold WNS %6.1f ps" $title $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e12}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e12}]]
  }
}

estimate_parasitics -placement
set report [open $reports/place.rpt w]
report_slack $report flow
set_case_analysis 0 [get_ports $::env(TEST_PINS)]
report_slack $report functional
close $report
report_checks -scenes SS -path_delay max -group_path_count 10 -sort_by_slack -format end \
  >> $reports/place.rpt
report_checks -scenes SS -path_delay max -group_path_count 10 -sort_by_slack \
  -fields {fanout capacitance slew} >> $reports/place.rpt
unset_case_analysis [get_ports $::env(TEST_PINS)]
report_checks -scenes SS -path_delay max -group_path_count 3 >> $reports/place.rpt
report_checks -scenes FF -path_delay min -group_path_count 3 >> $reports/place.rpt
tee -file $reports/place.rpt -append {report_design_area}
tee -file $reports/place.rpt -append {report_cell_usage -verbose}

write_db $out/4_place.odb
write_def $out/4_place.def

# CONGESTION
# A global route on the placed cells only judges the placement; the routed
# database is made later.
tee -file $reports/place_congestion.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion_markers.rpt]
