# The ECO's last routed step, in a session of its own after the routed
# clock step. Two misses that the frozen flow's steps leave after the kit
# update (top-eco-4, on top-route-30's route):
# - Slew: a net still over the limit on the extracted route, whose driver
#   the routed sizing could not size up, gets a buffer halfway between its
#   driver and its far loads. The top kept two: a scan flip-flop's QN
#   (SDFHx1; the repair may not pick scan cells) into 21 um of wire to a
#   hold buffer, 0.325 ns at SS, and a BUFx24, the largest buffer, into 17
#   loads 40 um away, 0.321 ns at FF.
# - Port register skew: the raised wire capacitance moved the mean clock
#   arrival later than the egress data registers' gated tree, whose 16
#   leaves then arrived up to 59.3 ps before it at SS against 58.8 ps. The
#   drivers of leaves whose port registers arrive more than
#   ROUTED_PORT_SKEW_PS before the mean get a buffer of their own kind
#   ahead of them, one for all such leaves on one net. A leaf whose port
#   registers arrive that much after the mean has its driver sized up a
#   step (which on the frozen top passed port skew and took hold to -8.1
#   ps before any hold repair, top-route-23).
# Hold is then repaired on the new route's extraction, since later clocks
# at the delayed registers take hold margin. If the route leaves markers,
# or setup ends below zero, the route that the step started from is handed
# on.
set eco_dir [file dirname [file normalize [info script]]]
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

proc extracted {out reports name} {
  set ::env(EXTRACT_DB) $out/$name.odb
  set ::env(EXTRACT_SPEF) $reports/${name}_extracted.spef
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $::env(FLOW_DIR)/extract.tcl \
    > $reports/${name}_extract.log 2>@1
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/${name}_extracted.spef
  }
}
extracted $out $reports 6_repaired

# NETS OVER THE LIMIT
# Judged at the kit's limit less ROUTED_SLEW_MARGIN percent, as the routed
# sizing judges them, on standard-cell pins only: of the pins over the
# limit there, sign-off listed only the two standard-cell pins and none of
# the lanes' or macros' pins (top-eco-4).
set limit [expr {$::env(SLEW_LIMIT_PS) * (100 - $::env(ROUTED_SLEW_MARGIN)) / 100.0}]
proc failing_nets {block limit} {
  set_max_transition $limit [current_design]
  set failing {}
  foreach name [dict keys [slew_violator_nets]] {
    set net [find_net $block $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        set pin [get_pins -quiet [$iterm getName]]
        if {[llength $pin] != 1} {
          error "eco repair: no timing pin for [$iterm getName]"
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
          dict set failing $name $net
          break
        }
      }
    }
  }
  set_max_transition $::env(SLEW_LIMIT_PS) [current_design]
  return $failing
}
set failing [failing_nets $block $limit]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "eco repair: %d nets with a cell pin within %s%% of the slew limit, setup WNS %.1f ps, hold WNS %.1f ps on the extracted route" \
  [dict size $failing] $::env(ROUTED_SLEW_MARGIN) $setup $hold]

# EARLY PORT REGISTERS
proc port_skew {out reports name} {
  global eco_dir
  set ::env(PORT_SKEW_DB) $out/$name.odb
  set ::env(PORT_SKEW_SPEF) $reports/${name}_extracted.spef
  set ::env(PORT_SKEW_OUT) $reports/${name}_port_skew.tcl
  exec openroad -no_init -no_splash -threads $::env(THREADS) -exit $eco_dir/port_skew.tcl \
    > $reports/${name}_port_skew.log 2>@1
  source $reports/${name}_port_skew.tcl
  foreach line $port_skew_figures {
    puts "eco repair: port registers at SS, $line"
  }
  return [list $port_skew_early $port_skew_late]
}
lassign [port_skew $out $reports 6_repaired] early late

proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# The loads more than half the furthest load's distance from the driver
# move to the new buffer, which stands halfway between the driver and their
# centre, so that the driver and the buffer each drive about half the wire.
# A buffer driver lends its own master to the new buffer; any other driver
# gets a BUFx4.
proc split_net {block net index} {
  set output [$net getFirstOutput]
  if {$output eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return ""
  }
  set driver [$output getInst]
  set here [pin_center $output]
  set loads {}
  set furthest 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      set at [pin_center $iterm]
      lappend loads [list $iterm $at]
      set furthest [expr {max($furthest, [distance $here $at])}]
    }
  }
  if {$furthest < 10 * [$block getDbUnitsPerMicron]} {
    return ""
  }
  set moving {}
  set x 0.0
  set y 0.0
  foreach load $loads {
    if {[distance $here [lindex $load 1]] > $furthest / 2.0} {
      lappend moving [lindex $load 0]
      set x [expr {$x + [lindex $load 1 0]}]
      set y [expr {$y + [lindex $load 1 1]}]
    }
  }
  set x [expr {([lindex $here 0] + $x / [llength $moving]) / 2.0}]
  set y [expr {([lindex $here 1] + $y / [llength $moving]) / 2.0}]
  set master [$driver getMaster]
  if {![regexp {^BUFx} [$master getName]]} {
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  }
  set buffer [odb::dbInst_create $block $master eco_slew_buf_$index]
  set load_net [odb::dbNet_create $block eco_slew_net_$index]
  $load_net setSigType SIGNAL
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $load_net
  foreach iterm $moving {
    $iterm disconnect
    $iterm connect $load_net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The early leaves' drivers that hang on one net get one buffer of their
# own kind between that net and them, at their centre: on the top the
# egress data registers' 16 leaves hang on one net.
proc delay_leaves {block drivers index} {
  set first [lindex $drivers 0]
  set net [[$first findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$first getMaster] eco_skew_buf_$index]
  set delayed [odb::dbNet_create $block eco_skew_net_$index]
  $delayed setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $delayed
  set x 0.0
  set y 0.0
  foreach driver $drivers {
    set input [$driver findITerm A]
    $input disconnect
    $input connect $delayed
    lassign [$driver getLocation] dx dy
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
  }
  $buffer setLocation [expr {int($x / [llength $drivers])}] [expr {int($y / [llength $drivers])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Every cell that changed since the masters were taken is legalized, and
# its nets are routed again.
proc route_changes {block reports masters what} {
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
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
  puts "eco repair: $what: [llength $changed] cells new or changed, [dict size $nets] nets routed again"
  route_incrementally $block $reports
  lassign [marker_sources $reports] markers net_names inst_names
  if {$markers > 0} {
    error "the route of the $what ended with $markers markers"
  }
}

if {[dict size $failing] == 0 && [llength $early] == 0 && [llength $late] == 0} {
  puts "eco repair: nothing to repair"
  exit
}
if {[catch {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  remove_fillers
  global_route -start_incremental
  set index 0
  # Drivers that can still be sized up are left to the routed sizing.
  dict for {name net} $failing {
    set master [[[$net getFirstOutput] getInst] getMaster]
    if {[larger_drive [$master getName]] ne ""} {
      puts "eco repair: $name ([$master getName]) is left to the routed sizing"
      continue
    }
    set buffer [split_net $block $net [incr index]]
    if {$buffer ne ""} {
      puts "eco repair: $name ([$master getName]) gets [[$buffer getMaster] getName] [$buffer getName]"
    }
  }
  set groups {}
  foreach name $early {
    set driver [find_inst $block $name]
    dict lappend groups [[[$driver findITerm A] getNet] getName] $driver
  }
  dict for {net_name drivers} $groups {
    set buffer [delay_leaves $block $drivers [incr index]]
    puts "eco repair: [llength $drivers] clock leaves on $net_name are delayed by [[$buffer getMaster] getName] [$buffer getName]"
  }
  foreach name $late {
    set inst [find_inst $block $name]
    set larger [larger_drive [[$inst getMaster] getName]]
    if {$larger eq ""} {
      puts "eco repair: the clock leaf of $name ([[$inst getMaster] getName]) has no larger driver"
      continue
    }
    replace_cell $name $larger
    puts "eco repair: the clock leaf driver $name is sized up to $larger"
  }
  route_changes $block $reports $masters "new buffers"
  write_db $out/6_eco.odb
  extracted $out $reports 6_eco
  set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
  puts [format "eco repair: setup WNS %.1f ps, hold WNS %.1f ps on the new buffers' extraction" $setup_after $hold_after]

  # HOLD
  if {$hold_after < 0} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
    route_changes $block $reports $masters "hold repair"
    write_db $out/6_eco.odb
    extracted $out $reports 6_eco
    set setup_after [expr {[sta::worst_slack_cmd max] * 1e12}]
    set hold_after [expr {[sta::worst_slack_cmd min] * 1e12}]
    puts [format "eco repair: setup WNS %.1f ps, hold WNS %.1f ps after the hold repair" $setup_after $hold_after]
  }
  if {$setup_after < min(0.0, $setup)} {
    error [format "setup fell to %.1f ps" $setup_after]
  }
  puts "eco repair: [dict size [failing_nets $block $limit]] nets with a cell pin within the slew margin after the step"
  port_skew $out $reports 6_eco
} message]} {
  puts "eco repair: the step is not kept ($message); the route of the clock step is handed on"
  exit
}
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
check_supplies
write_db $out/6_repaired.odb
