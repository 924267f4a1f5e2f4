source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)

# LEF
if {![info exists ::env(VIEW_CORNER)]} {
  read_kit_views {}
  read_db $out/4_place.odb
  write_abstract_lef -bloat_occupied_layers $out/gue_lane.lef
  exit
}

# LIBERTY, ONE CORNER PER SESSION
# The model is written from the constraints without their driving cell, which
# write_timing_model would otherwise count into every arc. The test pins stay
# free, so the model has the shift arcs too.
set corner $::env(VIEW_CORNER)
read_kit_views $corner
read_db $out/4_place.odb
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
write_timing_model -library_name gue_lane_$corner -cell_name gue_lane $out/gue_lane_$corner.lib
