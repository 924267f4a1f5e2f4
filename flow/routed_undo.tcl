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

# Setup is repaired once more, by sizing only, in a session of its own
# (flow/routed_size.tcl).
set todo [open $reports/repair_size.todo w]
puts $todo "Written by flow/routed_undo.tcl: 6_repaired.odb is the undone route, for flow/routed_size.tcl."
close $todo
