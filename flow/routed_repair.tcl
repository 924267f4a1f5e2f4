source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/names.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/repair_route.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/6_final.odb
rename_instance_named_nets
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(RC_SCRIPT)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]
# What an earlier run of this stage left for flow/routed_undo.tcl.
file delete -force $reports/repair_undo.tcl $reports/repair_size.todo $out/6_repair_markers.odb $out/6_repaired.odb

# EXTRACTED WIRES
# On long nets with many loads the global route's estimate read half the
# slew of the extracted wires (176 against 338 ps on one lane net), so slew
# and timing are judged again here, on the parasitics that extract.tcl wrote
# in a session of its own.
foreach corner {SS FF} {
  read_spef -corner $corner $reports/routed_extracted.spef
}

set slew_misses [slew_violations]
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
puts [format "repair: %d slew and capacitance violations, setup WNS %.1f ps, hold WNS %.1f ps on the extracted wires" \
  $slew_misses $setup $hold]

# SLEW AND TIMING REPAIR
# Only what sign-off would fail starts a repair, which then aims at the
# flow's margins. Routed cells stay where they are: only new and resized
# cells are legalized, and only their nets are routed again.
if {$::env(ROUTED_REPAIR) && ($slew_misses > 0 || $setup < 0 || $hold < 0)} {
  remove_fillers
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set pins_before {}
  foreach net [$block getNets] {
    dict set pins_before [$net getName] [net_pins $net]
  }
  global_route -start_incremental
  # LONG NETS
  # On the extracted wires repair_design counts the failing nets but judges
  # its own buffering without parasitics (EST-0027): at the top it put 3
  # buffers into 30 failing nets, whose loads span up to 142 um of the band
  # from one driver. Those nets get repeaters at most ROUTED_MAX_WIRE_UM
  # apart, with every other net held, since the same limit on all nets put
  # 975 buffers into 927 nets and the incremental global route did not end.
  if {[info exists ::env(ROUTED_MAX_WIRE_UM)] && $::env(ROUTED_MAX_WIRE_UM) ne ""} {
    set failing [slew_violator_nets]
    if {$slew_misses > 0 && [dict size $failing] == 0} {
      error "repair: $slew_misses violations reported, but no failing net was read from the report"
    }
    set held {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $failing [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    puts "repair: [dict size $failing] nets over the slew or capacitance limit get repeaters at most $::env(ROUTED_MAX_WIRE_UM) um apart"
    repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN) -max_wire_length $::env(ROUTED_MAX_WIRE_UM)
    foreach net $held {
      $net setDoNotTouch 0
    }
  }
  repair_design -slew_margin $::env(ROUTED_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20

  set changed {}
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [lmap inst $changed {sta::find_instance [$inst getName]}] -left 2 -right 2
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Only nets whose pins changed or moved are routed again: those on new,
  # resized or moved cells, and those that a removed buffer joined. Every
  # other cell stayed where it was. Rerouting the neighbours' nets as well
  # took 4,246 nets for 131 changed cells at the top, and the router then
  # stayed at 1,252 markers in the crowded band.
  set changed_names {}
  foreach inst $changed {
    dict set changed_names [$inst getName] 1
  }
  set rerouted {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
    if {!$moved} {
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_names [[$iterm getInst] getName]]} {
          set moved 1
          break
        }
      }
    }
    if {$moved} {
      dict set rerouted $name 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "repair: [llength $changed] cells new or resized, [dict size $rerouted] nets routed again"
  global_route -end_incremental

  # Kept wires can still leave a pin of a rerouted net without an access
  # point (DRT-1231), which the router names only in its log. The nets of
  # that pin's cell are then routed again too, and the router starts over.
  # The incremental route held the kept clock wires to their double-spacing
  # rule, which the full route had not, and stayed at 570 markers on them
  # at the top. Sign-off holds them to the LEF's spacing.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  route_incrementally $block $reports
  lassign [marker_sources $reports] markers net_names inst_names
  # Markers that stay to the router's last pass are undone in a session of
  # its own (flow/routed_undo.tcl): on top-route-16's route a second global
  # route in this one stopped on GRT-0703.
  if {$markers > 0} {
    # The changed cells at the markers: those that a marker names, and
    # those on the nets that it names.
    set at {}
    foreach name $inst_names {
      set inst [find_inst $block $name]
      if {$inst ne "NULL" && [dict exists $changed_names [$inst getName]]} {
        dict set at [$inst getName] $inst
      }
    }
    foreach name $net_names {
      set net [find_net $block $name]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[dict exists $changed_names [[$iterm getInst] getName]]} {
          dict set at [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
    set reroute [dict create]
    foreach name $net_names {
      set net [find_net $block $name]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set reroute [$net getName] 1
      }
    }
    set removed {}
    set restored {}
    foreach inst [dict values $at] {
      set name [$inst getName]
      foreach net_name [routed_nets_of $inst] {
        dict set reroute $net_name 1
      }
      if {![dict exists $masters $name]} {
        lappend removed $name
      } else {
        lappend restored $name [dict get $masters $name]
      }
    }
    set undo [open $reports/repair_undo.tcl w]
    puts $undo "# Written by flow/routed_repair.tcl: what flow/routed_undo.tcl undoes."
    puts $undo [list set undo_markers $markers]
    puts $undo [list set undo_removed $removed]
    puts $undo [list set undo_restored $restored]
    puts $undo [list set undo_nets [dict keys $reroute]]
    close $undo
    write_db $out/6_repair_markers.odb
    puts "repair: $markers markers left; [llength $removed] added buffers and [expr {[llength $restored] / 2}] resized cells at them are undone in a session of its own"
    exit
  }

  filler_placement $::env(FILL_CELLS)
  check_placement -verbose
  global_connect
  check_supplies
}

write_db $out/6_repaired.odb
