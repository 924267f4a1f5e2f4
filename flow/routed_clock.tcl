# The routed repair's clock step, in a session of its own after the sizing:
# a clock leaf whose routed wire takes a register's clock edge over
# ROUTED_CLOCK_SLEW_PS is split, its far registers moved to a new buffer of
# the same kind beside them, driven from the leaf's own input net. Hold is
# then repaired once more, since the moved registers see their clock later.
# If the route of those changes leaves markers, the database of the sizing
# step is handed on.
source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/repair_route.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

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

# EXTRACTED ROUTE
set ::env(EXTRACT_DB) $out/6_repaired.odb
set ::env(EXTRACT_SPEF) $reports/clock_extracted.spef
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
  > $reports/clock_extract.log 2>@1
foreach corner {SS FF} {
  read_spef -corner $corner $reports/clock_extracted.spef
}

# LEAVES OVER THE TARGET
# On the top, twelve leaves of g_skid[3]'s gated registers stood on both
# sides of the low spill RAM, with about 120 um of wire round its end: a
# BUFx12f edge of 13 ps reached the far registers at 125 ps. Moving that
# wire from M2 and M3 to M4 and M5 changed it by 2 ps (top-route-27); a
# driver beside the far registers brought every clock pin under the limit
# (top-route-28). The leaves are judged at TT, as sign-off judges clock
# slew, in a session of its own (flow/clock_leaves.tcl).
set ::env(CLOCK_LEAVES_DB) $out/6_repaired.odb
set ::env(CLOCK_LEAVES_SPEF) $reports/clock_extracted.spef
set ::env(CLOCK_LEAVES_OUT) $reports/clock_leaves.tcl
exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/clock_leaves.tcl \
  > $reports/clock_leaves.log 2>@1
source $reports/clock_leaves.tcl
set leaves {}
foreach name $clock_leaves {
  set net [find_net $block $name]
  if {$net eq "NULL"} {
    error "clock: no leaf net $name"
  }
  dict set leaves $name $net
}
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "clock: %d leaves with a register clock pin over %s ps at TT (worst %.1f ps), hold WNS %.1f ps on the extracted route" \
  [dict size $leaves] $::env(ROUTED_CLOCK_SLEW_PS) $clock_worst_slew $hold]
if {[dict size $leaves] == 0} {
  exit
}

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The leaf's registers fall into two groups by position, seeded by the two
# furthest apart. The group further from the driver gets a new buffer at its
# centre, unless it is a single register or lies within 15 um.
proc split_leaf {block net index} {
  set driver [[$net getFirstOutput] getInst]
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm [pin_center $iterm]]
    }
  }
  set furthest -1
  foreach a $sinks {
    foreach b $sinks {
      set apart [distance [lindex $a 1] [lindex $b 1]]
      if {$apart > $furthest} {
        set furthest $apart
        set seeds [list [lindex $a 1] [lindex $b 1]]
      }
    }
  }
  for {set round 0} {$round < 10} {incr round} {
    set groups {{} {}}
    foreach sink $sinks {
      set k [expr {[distance [lindex $sink 1] [lindex $seeds 0]] <= [distance [lindex $sink 1] [lindex $seeds 1]] ? 0 : 1}]
      lset groups $k [concat [lindex $groups $k] [list $sink]]
    }
    set seeds {}
    foreach group $groups {
      set x 0.0
      set y 0.0
      foreach sink $group {
        set x [expr {$x + [lindex $sink 1 0]}]
        set y [expr {$y + [lindex $sink 1 1]}]
      }
      set count [expr {max(1, [llength $group])}]
      lappend seeds [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  set here [pin_center [$net getFirstOutput]]
  set far [expr {[distance $here [lindex $seeds 0]] >= [distance $here [lindex $seeds 1]] ? 0 : 1}]
  set moving [lindex $groups $far]
  set reach [distance $here [lindex $seeds $far]]
  if {[llength $moving] < 2 || $reach < 15 * [$block getDbUnitsPerMicron]} {
    return ""
  }
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_split_$index]
  set leaf [odb::dbNet_create $block clknet_split_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $leaf
  foreach sink $moving {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $leaf
  }
  lassign [lindex $seeds $far] x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

if {[catch {
  remove_fillers
  global_route -start_incremental
  set added {}
  set index 0
  foreach net [dict values $leaves] {
    set buffer [split_leaf $block $net [incr index]]
    if {$buffer ne ""} {
      lappend added $buffer
    }
  }
  if {[llength $added] == 0} {
    error "no leaf had registers far enough from its driver to split"
  }
  legalize_only $block $added
  set nets {}
  foreach buffer $added {
    foreach name [routed_nets_of $buffer] {
      dict set nets $name 1
    }
  }
  foreach net [dict values $leaves] {
    dict set nets [$net getName] 1
  }
  foreach name [dict keys $nets] {
    set net [find_net $block $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  route_incrementally $block $reports
  lassign [marker_sources $reports] markers net_names inst_names
  if {$markers > 0} {
    error "the route of the split leaves ended with $markers markers"
  }
  puts "clock: [llength $added] leaves split and routed again"

  # HOLD AFTER THE SPLIT
  # The moved registers' clock comes later, by the new buffer's input wire:
  # on top-route-28 one scan path into them missed hold by 41.8 ps at FF.
  # Hold is judged on the split route's own extraction; on the global
  # route's parasitics it read -17.2 ps, and the repair of that estimate
  # could not be routed (GRT-0116, top-route-29).
  write_db $out/6_clock.odb
  set ::env(EXTRACT_DB) $out/6_clock.odb
  set ::env(EXTRACT_SPEF) $reports/clock_split_extracted.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
    > $reports/clock_split_extract.log 2>@1
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/clock_split_extracted.spef
  }
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "clock: hold WNS %.1f ps, setup WNS %.1f ps on the split route's extraction" \
    $hold [expr {[sta::worst_slack_cmd max] * 1e12}]]
  if {$hold < 0} {
    set before {}
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
    set changed {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
      }
    }
    legalize_only $block $changed
    set nets {}
    foreach inst $changed {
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
    puts "clock: hold repair changed [llength $changed] cells, [dict size $nets] nets routed again"
    route_incrementally $block $reports
    lassign [marker_sources $reports] markers net_names inst_names
    if {$markers > 0} {
      error "the route of the hold repair ended with $markers markers"
    }
  }
} message]} {
  puts "clock: the split is not kept ($message); the sized route is handed on"
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $out/6_repaired.odb
