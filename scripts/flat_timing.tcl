# Flat timing of the top with its four routed lanes, in OpenSTA, at one
# corner and one mode: FLAT_CORNER (SS or FF), FLAT_MODE (func or shift).
# Exits 1 on negative setup or hold slack, and on any input that cannot be
# read, an unlinked instance or a lane without parasitics.
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set top_netlist $::env(TOP_NETLIST)
set lane_netlist $::env(LANE_NETLIST)
set top_spef $::env(TOP_SPEF)
set lane_spef $::env(LANE_SPEF)
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}

proc fail {message} {
  puts "flat-timing: FAIL, $message"
  exit 1
}

foreach file [list $top_netlist $lane_netlist $top_spef $lane_spef] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}

# LIBRARIES
# Sequential cells come in LVT only; the macros have a typical view, which
# the SDC derates.
set libs {}
foreach vt $::env(VT_LIST) {
  foreach family {AO INVBUF OA SIMPLE} {
    lappend libs {*}[glob $::env(KIT_DIR)/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib]
  }
}
lappend libs {*}[glob $::env(KIT_DIR)/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
foreach name $::env(MACRO_NAMES) {
  lappend libs $::env(LIB_DIR)/$name.lib
}
suppress_msg 1212 1140
foreach lib $libs {
  read_liberty $lib
}

# NETLISTS AND PARASITICS
read_verilog $lane_netlist
read_verilog $top_netlist
link_design gue_top
foreach lane $lanes {
  if {[get_cells -quiet $lane] eq "" || [get_property [get_cells $lane] is_hierarchical] != 1} {
    fail "$lane is not linked to the lane netlist"
  }
}

proc read_parasitics {args} {
  sta::redirect_string_begin
  read_spef {*}$args
  set text [sta::redirect_string_end]
  if {[regexp -line {^(Warning|Error).*} $text line]} {
    fail "read_spef $args: $line"
  }
}
read_parasitics $top_spef
foreach lane $lanes {
  read_parasitics -path $lane $lane_spef
}

# CONSTRAINTS
set ::clock_tree_built 1
unset -nocomplain ::env(GUE_TEST_PINS)
read_sdc constraints/gue_top.$mode.sdc
set_propagated_clock [all_clocks]

# Every net of every lane must be annotated, or the lane's paths would be
# timed with no wires. A driver with nothing to drive, such as the clock
# tree's dummy loads, has no net to annotate and is left out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  fail "no parasitic annotation summary"
}
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] drivers with loads but without parasitics, among them [lrange $unannotated 0 4]"
}
puts "flat-timing: every driven net annotated ($listed drivers without loads left out)"

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "flat-timing: %s %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $mode $corner \
  [expr {$setup * 1e12}] [expr {$setup_tns * 1e12}] [expr {$hold * 1e12}] [expr {$hold_tns * 1e12}]]

# CLOCK GATE ENABLES
# A gate sits at the root of its gated branch, so its clock comes earlier
# than its registers' and its enable has less time than a register's data.
if {$mode eq "func"} {
  set gates [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*"]
  if {[llength $gates] == 0} {
    fail "no clock gate found"
  }
  set enables {}
  foreach gate $gates {
    set pin [get_pins -quiet [get_full_name $gate]/ENA]
    if {$pin eq ""} {
      fail "clock gate [get_full_name $gate] has no ENA pin"
    }
    # in the libraries' unit, ps
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      fail "clock gate [get_full_name $gate] has an untimed enable"
    }
    lappend enables [list [get_full_name $gate] $slack]
  }
  set enables [lsort -real -index 1 $enables]
  puts [format "flat-timing: %d clock gates, enable slack at %s from %.1f to %.1f ps" [llength $enables] $corner \
    [lindex $enables 0 1] [lindex $enables end 1]]
  foreach entry $enables {
    puts [format "clock gate enable %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
  }
}

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max
report_checks -path_delay min
if {$setup < 0 || $hold < 0} {
  fail "$mode $corner has negative slack"
}
puts "flat-timing: $mode $corner PASS"
