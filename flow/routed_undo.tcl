# The routed repair's last step, in a session of its own. When the
# incremental route of flow/routed_repair.tcl left markers, that script
# wrote the routed database with them (6_repair_markers.odb) and what to
# undo (reports/repair_undo.tcl); otherwise it wrote 6_repaired.odb and
# this script has nothing to do.
#
# Markers that stay to the router's last pass stand mostly between a cell
# that the repair added or resized and a kept wire: on top-route-13's route
# 45 of 55 did. Routing the nets that they name again left the same 55
# (top-route-15), and so did placing the changed cells at them again with
# twice the padding (top-route-16). The repair is therefore undone there:
# the buffers that it added at the markers are removed, the cells that it
# resized get their routed master back, since the route before the repair
# was clean at those places, and those nets and the nets that the markers
# name are routed again, once. Sign-off then judges what the repair kept.
# An error in this step, or markers left after it, hand on the unrepaired
# route.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/repair_route.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

if {![file exists $reports/repair_undo.tcl]} {
  if {![file exists $out/6_repaired.odb]} {
    error "undo: neither reports/repair_undo.tcl nor 6_repaired.odb was written by the routed repair"
  }
  puts "undo: the routed repair left no marker, nothing to undo"
  exit
}
source $reports/repair_undo.tcl

proc hand_on_unrepaired {out why} {
  puts "repair: FAILED, $why; the routed database is handed on unrepaired"
  file copy -force $out/6_final.odb $out/6_repaired.odb
  exit
}

if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/6_repair_markers.odb
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
set db [ord::get_db]

if {[catch {
  global_route -start_incremental
  set removed {}
  foreach name $undo_removed {
    set inst [find_inst $block $name]
    if {$inst eq "NULL"} {
      error "the added cell $name is not in the database"
    }
    lappend removed $inst
  }
  set restored {}
  foreach {name master_name} $undo_restored {
    set inst [find_inst $block $name]
    set master [$db findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      error "the resized cell $name or its master $master_name is not in the database"
    }
    if {![$inst swapMaster $master]} {
      error "$name could not get its master $master_name back"
    }
    lappend restored $inst
  }
  # An added buffer is taken out in the database: its loads go back to the
  # net that drives it, and it and its output net are deleted. The
  # resizer's remove_buffers joins the two nets' global routes at the
  # buffer's pins and stopped there on GRT-0703, since a route read back
  # from the database need not end at a pin.
  foreach inst $removed {
    set name [$inst getName]
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      } elseif {[$iterm isOutputSignal]} {
        lappend outputs $iterm
      }
    }
    if {[llength $inputs] != 1 || [llength $outputs] != 1} {
      error "the added cell $name is not a buffer"
    }
    set in_net [[lindex $inputs 0] getNet]
    set out_net [[lindex $outputs 0] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL"} {
      error "the added buffer $name has an open pin"
    }
    if {[llength [$out_net getBTerms]] > 0} {
      error "the added buffer $name drives a port"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      error "the added cell $name is an inverter"
    }
    set loads {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    [lindex $inputs 0] disconnect
    [lindex $outputs 0] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in_net
    }
    lappend undo_nets [$in_net getName]
    odb::dbNet_destroy $out_net
    odb::dbInst_destroy $inst
  }
  legalize_only $block $restored
  set count 0
  foreach name $undo_nets {
    set net [find_net $block $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
  global_route -end_incremental
  puts "repair: $undo_markers markers left; the repair is undone there: [llength $removed] added buffers removed, [llength $restored] resized cells back to their routed master, $count nets routed again"
  route_incrementally $block $reports
} message]} {
  hand_on_unrepaired $out "undoing the repair at the $undo_markers markers stopped: $message"
}

# A route that ends with markers is not kept.
lassign [marker_sources $reports] markers net_names inst_names
if {$markers > 0} {
  hand_on_unrepaired $out "the incremental route ended with $markers markers after the undo"
}

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $out/6_repaired.odb

# SIZING AFTER THE UNDO
# The buffers taken out at the markers were partly the repair's long-net
# repeaters, and on top-route-13's route setup came out 25 ps worse than
# the repair's own reading of the unrepaired route (-59.1 against -33.6 ps,
# top-route-17). Setup is therefore repaired once more on the extracted
# undone route, by sizing and pin swaps only, so that no buffer lands at
# the markers again. The cells that change are legalized with every other
# cell held and their nets routed again. If that route leaves markers, the
# undone route written above is what the stage hands on.
set ::env(EXTRACT_DB) $out/6_repaired.odb
set ::env(EXTRACT_SPEF) $reports/undone_extracted.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
  > $reports/undone_extract.log 2>@1
foreach corner {SS FF} {
  read_spef -corner $corner $reports/undone_extracted.spef
}
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "undo: setup WNS %.1f ps, hold WNS %.1f ps on the extracted undone route" $setup $hold]
if {$setup >= 0} {
  exit
}
if {[catch {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  # The resizer judges each change on the global route's parasitics: with
  # only the extraction read, a changed net had no parasitics at all, and
  # the repair stopped after one cell on a reading 90 ps too good
  # (top-route-18). The global route's estimate read -118.6 ps where the
  # extraction read -59.1 ps, so it repairs with margin to spare.
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts [format "undo: setup WNS %.1f ps on the global route's parasitics" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -sequence "sizeup,swap" -skip_last_gasp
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
  puts [format "undo: sizing changed %d cells and swapped pins on %d nets (setup WNS %.1f ps on the global route), %d nets routed again" \
    [llength $sized] [dict size $swapped] [expr {[sta::worst_slack_cmd max] * 1e12}] [dict size $nets]]
  route_incrementally $block $reports
  lassign [marker_sources $reports] markers net_names inst_names
  if {$markers > 0} {
    error "the route after sizing ended with $markers markers"
  }
} message]} {
  puts "undo: the sizing step is not kept ($message); the undone route is handed on"
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $out/6_repaired.odb
