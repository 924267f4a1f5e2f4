# The clock leaves that the routed clock step splits, judged at TT as
# sign-off judges clock slew, in a session of its own with the TT views
# alone: with SS and FF loaded a pin's slew is the slow corner's. On the
# lane the step split 3 leaves (clean-signoff-4) whose only pins over the
# target were the register files' clock pins, while sign-off put the
# lane's clock slew at 38.1 ps at TT (clean-signoff-3). Writes CLOCK_LEAVES_OUT, a Tcl list of the
# leaf nets with a register clock pin over ROUTED_CLOCK_SLEW_PS.
source $::env(FLOW_DIR)/kit.tcl
if {$::env(LEVEL) eq "gue_top"} {
  read_kit_views {TT} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
} else {
  read_kit_views {TT}
}
read_db $::env(CLOCK_LEAVES_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(CLOCK_LEAVES_SPEF)

set leaves {}
set worst 0.0
foreach pin [all_registers -clock_pins] {
  # The macros' clock pins are held to their own Liberty: at TT the lane's
  # register file rclk pins read up to 100 ps while sign-off put the lane's
  # clock slew at 38.1 ps.
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    continue
  }
  set rise [get_property $pin slew_max_rise]
  set fall [get_property $pin slew_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    continue
  }
  set slew [expr {max($rise, $fall)}]
  set worst [expr {max($worst, $slew)}]
  if {$slew > $::env(ROUTED_CLOCK_SLEW_PS)} {
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set leaves [$net getName] 1
  }
}
set file [open $::env(CLOCK_LEAVES_OUT) w]
puts $file "# Written by flow/clock_leaves.tcl."
puts $file [list set clock_leaves [dict keys $leaves]]
puts $file [list set clock_worst_slew $worst]
close $file
puts [format "clock leaves: %d leaves with a register clock pin over %s ps at TT, worst %.1f ps" \
  [dict size $leaves] $::env(ROUTED_CLOCK_SLEW_PS) $worst]
