source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/names.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)

if {$level eq "gue_top"} {
  read_kit_views {} $::env(LANE_DIR)/gue_lane.lef
} else {
  read_kit_views {}
}
read_db $::env(EXTRACT_DB)
rename_instance_named_nets

# The technology LEF gives the cuts no resistance; they take the RC script's
# values. Extraction rewrites the routed wires in memory and drops shapes
# (min-area patches among them), so this session never writes the database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
