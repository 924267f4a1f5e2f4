source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/names.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set level $::env(LEVEL)

if {$level eq "gue_top"} {
  read_kit_views {} $::env(LANE_DIR)/gue_lane.lef
} else {
  read_kit_views {}
}
read_db $out/6_repaired.odb

# NAMES
rename_instance_named_nets
write_db $out/final.odb

# NETLIST AND LAYOUT
# Fill, taps and other cells without function stay out of the netlist.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/6_final.v
write_def $out/6_final.def

# PARASITICS
# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/6_final.spef
