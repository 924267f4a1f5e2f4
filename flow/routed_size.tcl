# The routed repair's last step, in a session of its own: drivers of nets
# over the slew limit sized up, and setup repaired once more by sizing and
# pin swaps only, on the route that flow/routed_undo.tcl wrote after undoing
# the repair at leftover markers. Without that undo
# (reports/repair_size.todo absent) there is nothing to do. In the undo's
# own session the global route's estimate read +174.7 ps where the
# extraction read -59.1 ps (top-route-20), since the global router there
# held no route for most nets; a session that reads the database afresh
# reads -118.6 ps.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/repair_route.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

if {![file exists $reports/repair_size.todo]} {
  puts "size: the routed repair undid nothing, nothing to size"
  exit
}
file delete $reports/repair_size.todo

if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/6_repaired.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# SIZING AFTER THE UNDO
# The buffers taken out at the markers were partly the repair's long-net
# repeaters, and on top-route-13's route setup came out 25 ps worse than
# the repair's own reading of the unrepaired route (-59.1 against -33.6 ps,
# top-route-17). Setup is therefore repaired once more on the extracted
# undone route, by sizing and pin swaps only, so that no buffer lands at
# the markers again. The cells that change are legalized with every other
# cell held and their nets routed again. If that route leaves markers, the
# undone route that flow/routed_undo.tcl wrote is what the stage hands on.
set ::env(EXTRACT_DB) $out/6_repaired.odb
set ::env(EXTRACT_SPEF) $reports/undone_extracted.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
  > $reports/undone_extract.log 2>@1
foreach corner {SS FF} {
  read_spef -corner $corner $reports/undone_extracted.spef
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "size: setup WNS %.1f ps, hold WNS %.1f ps on the extracted undone route" $setup $hold]
if {[catch {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }

  # SLEW BY DRIVER SIZE
  # The slew misses left on the undone top route sat on nets whose driver is
  # a small buffer at one end of a long wire: a BUFx2 hold buffer into 44 um
  # of the scan enable tree, BUFx2 placement buffers into 68 um, a BUFx5
  # into 32 loads (top-route-22). Those drivers are sized up a step at a
  # time, judged on the extraction, which stays valid since every net keeps
  # its route. The limit is kept ROUTED_SLEW_MARGIN percent below the kit's.
  set_max_transition [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(ROUTED_SLEW_MARGIN)) / 100.0}] [current_design]
  set slew_before [slew_violations]
  set slew_sized {}
  for {set round 0} {$round < 8} {incr round} {
    set stepped 0
    foreach name [dict keys [slew_violator_nets]] {
      set driver [[find_net $block $name] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set inst [$driver getInst]
      set larger [larger_drive [[$inst getMaster] getName]]
      if {$larger ne ""} {
        replace_cell [$inst getName] $larger
        dict set slew_sized [$inst getName] 1
        incr stepped
      }
    }
    if {$stepped == 0} {
      break
    }
  }
  set slew_after [slew_violations]
  set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "size: %d slew violations within the margin, %d after sizing %d drivers up; setup WNS %.1f ps, hold WNS %.1f ps on the extraction" \
    $slew_before $slew_after [dict size $slew_sized] $setup $hold]
  if {$setup >= 0 && [dict size $slew_sized] == 0} {
    error "nothing to size"
  }

  remove_fillers
  # The resizer judges each change on the global route's parasitics: with
  # only the extraction read, a changed net had no parasitics at all, and
  # the repair stopped after one cell on a reading 90 ps too good
  # (top-route-18). The global route's estimate read -118.6 ps where the
  # extraction read -59.1 ps, so it repairs with margin to spare.
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts [format "size: setup WNS %.1f ps on the global route's parasitics" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$setup < 0} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence "sizeup,swap" -skip_last_gasp
  }
  set sized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      error "sizing added the cell $name"
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend sized $inst
    }
  }
  # A pin swap changes no master but moves nets between the cell's pins.
  set swapped {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] in {SIGNAL CLOCK}
        && (![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net])} {
      dict set swapped $name 1
    }
  }
  if {[llength $sized] == 0 && [dict size $swapped] == 0} {
    error "sizing changed no cell"
  }
  legalize_only $block $sized
  set nets $swapped
  foreach inst $sized {
    foreach name [routed_nets_of $inst] {
      dict set nets $name 1
    }
  }
  foreach name [dict keys $nets] {
    set net [find_net $block $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  puts [format "size: sizing changed %d cells and swapped pins on %d nets (setup WNS %.1f ps on the global route), %d nets routed again" \
    [llength $sized] [dict size $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}] [dict size $nets]]
  route_incrementally $block $reports
  lassign [marker_sources $reports] markers net_names inst_names
  if {$markers > 0} {
    error "the route after sizing ended with $markers markers"
  }
} message]} {
  puts "size: the sizing step is not kept ($message); the undone route is handed on"
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $out/6_repaired.odb
