# The port registers' clock arrivals at SS on an extracted route, in a
# session of its own with the SS views alone, since with two corners loaded
# a pin's earliest and latest arrival come from different corners. A port
# register's arrival is taken halfway between its early and late arrival
# and compared with mean_clock_arrival, the figure from which the SDC's
# port budgets count (the sign-off's sdc.tcl). The drivers of leaves whose
# port registers arrive more than ROUTED_PORT_SKEW_PS before or after the
# mean are written to PORT_SKEW_OUT as two Tcl lists, with the worst figure
# of each clock.
source $::env(FLOW_DIR)/kit.tcl
if {$::env(LEVEL) eq "gue_top"} {
  read_kit_views {SS} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
} else {
  read_kit_views {SS}
}
read_db $::env(PORT_SKEW_DB)
set ::clock_tree_built 1
# The functional mode as sign-off reads it, with scan enable and test mode
# tied off: the routed steps leave them free (GUE_TEST_PINS=free), and
# then 5,604 registers sit on port paths through the scan chains.
unset -nocomplain ::env(GUE_TEST_PINS)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SKEW_SPEF)

# The clock pins of the flip-flops on a timed path from an input or to an
# output port, through any logic, under the mode's case analysis; clock
# gates and macros left out.
proc port_path_clock_pins {} {
  set pins {}
  foreach direction {-from -to} ports [list [all_inputs -no_clocks] [all_outputs]] {
    foreach path [find_timing_paths $direction $ports -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
      foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
        if {[string first / [get_full_name $point]] < 0} {
          continue
        }
        set cell [get_cells -of_objects $point]
        if {[get_property $cell is_macro]
            || [string match ICG* [get_property [get_property $cell liberty_cell] name]]} {
          continue
        }
        foreach pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name==CLK"] {
          dict set pins [get_full_name $pin] $pin
        }
      }
    }
  }
  return [dict values $pins]
}

set target $::env(ROUTED_PORT_SKEW_PS)
set pins [port_path_clock_pins]
if {[llength $pins] == 0} {
  error "port_skew: no port register found"
}
set early {}
set late {}
set figures {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set mean [mean_clock_arrival $name]
  set worst 0.0
  set worst_pin ""
  set count 0
  foreach pin $pins {
    if {[get_name [get_property $pin clocks]] ne $name} {
      continue
    }
    incr count
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    set off [expr {$arrival - $mean}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin [get_full_name $pin]
    }
    if {abs($off) > $target} {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      set driver [[[$net getFirstOutput] getInst] getName]
      if {$off < 0} {
        dict set early $driver 1
      } else {
        dict set late $driver 1
      }
    }
  }
  lappend figures [format "%s: %d port registers, mean %.1f ps, worst %+.1f ps at %s" $name $count $mean $worst $worst_pin]
  puts "port skew: [lindex $figures end]"
}
set file [open $::env(PORT_SKEW_OUT) w]
puts $file "# Written by eco/port_skew.tcl."
puts $file [list set port_skew_figures $figures]
puts $file [list set port_skew_early [dict keys $early]]
puts $file [list set port_skew_late [dict keys $late]]
close $file
puts "port skew: [dict size $early] leaves with port registers over $target ps early, [dict size $late] over $target ps late"
