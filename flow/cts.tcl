source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/scan.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
}
read_db $out/4_place.odb
read_checked_sdc $::env(SDC_FILE)

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)

# LANE CLOCK PINS
# Balanced against the lanes' insertion delay, the tree builder put 3.6 ns of
# delay buffers ahead of the top's registers. The lanes' clock pins are
# therefore taken off the tree here and fed by a short tree of their own,
# and the repair stage puts a delay line ahead of the top's own tree.
set lane_clock_pins {}
if {$level eq "gue_top"} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "gue_lane"} {
      set iterm [$inst findITerm core_clk]
      lappend lane_clock_pins $iterm
      $iterm disconnect
    }
  }
}

# CLOCK GATE CLONES
# A gate drives its registers through a tree of its own and sits at that
# tree's root, so its clock comes as much earlier than its registers' as
# the tree is deep, and its enable loses that time. A gate with more than
# CTS_GATE_SINKS registers is therefore cloned, one clone for each group of
# nearby registers, so that every gated tree stays a leaf or two deep.
proc clone_clock_gates {limit} {
  set block [ord::get_db_block]
  set clones 0
  set gates 0
  foreach gate [$block getInsts] {
    if {![string match ICG* [[$gate getMaster] getName]]} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        if {[$iterm getInst] ne $gate} {
          lappend sinks $iterm
        }
      }
    }
    set count [expr {int(ceil([llength $sinks] / double($limit)))}]
    if {$count < 2} {
      continue
    }
    incr gates

    # Groups by location: start from slices in x, then a few rounds of
    # nearest-centre assignment.
    set points {}
    foreach iterm $sinks {
      set box [[$iterm getInst] getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set points [lsort -integer -index 1 $points]
    set size [expr {int(ceil([llength $points] / double($count)))}]
    set centres {}
    for {set group 0} {$group < $count} {incr group} {
      set slice [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      lappend centres [centre_of $slice]
    }
    for {set round 0} {$round < 8} {incr round} {
      set groups [lrepeat $count {}]
      foreach point $points {
        lassign $point iterm x y
        set best 0
        set best_distance -1
        for {set group 0} {$group < $count} {incr group} {
          lassign [lindex $centres $group] cx cy
          set distance [expr {abs($x - $cx) + abs($y - $cy)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best $group
            set best_distance $distance
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $point]]
      }
      set centres [lmap group $groups {expr {[llength $group] > 0 ? [centre_of $group] : {0 0}}}]
    }

    set master [$gate getMaster]
    set index 0
    foreach group $groups centre $centres {
      if {[llength $group] == 0} {
        continue
      }
      lassign $centre x y
      if {$index == 0} {
        $gate setLocation $x $y
        incr index
        continue
      }
      set name [$gate getName]_clone_$index
      set clone [odb::dbInst_create $block $master $name]
      foreach pin {CLK ENA SE} {
        set net [[$gate findITerm $pin] getNet]
        if {$net ne "NULL"} {
          [$clone findITerm $pin] connect $net
        }
      }
      set net [odb::dbNet_create $block [$gated getName]_clone_$index]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      $clone setLocation $x $y
      $clone setPlacementStatus PLACED
      incr index
      incr clones
    }
  }
  puts "cts: $clones clones of $gates clock gates with more than $limit registers"
}

proc centre_of {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 1]
    incr sum_y [lindex $point 2]
  }
  return [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}

if {$::env(CTS_GATE_SINKS) ne "" && $::env(CTS_GATE_SINKS) > 0} {
  clone_clock_gates $::env(CTS_GATE_SINKS)
  detailed_placement
}

if {$level eq "gue_top"} {
  source $::env(FLOW_DIR)/cts_top_pre.tcl
}

# CLOCK TREE
# Buffers and the root come from LVT. SRAMs and clock gates go on the tree
# builder's macro tree.
set macro_clusters {}
if {$::env(CTS_MACRO_CLUSTER_SIZE) ne ""} {
  set macro_clusters [list -macro_clustering_size $::env(CTS_MACRO_CLUSTER_SIZE) \
    -macro_clustering_max_diameter $::env(CTS_MACRO_CLUSTER_DIAMETER_UM)]
}
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER_UM) -repair_clock_nets {*}$macro_clusters

# Lane tree: a buffer beside each lane clock pin, one amid each row's two
# leaves, and a root between the rows. A root that drove the four leaves
# alone saw 390 ps of slew at their inputs.
if {[llength $lane_clock_pins] > 0} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(CTS_ROOT_BUFFER)]
  set port_net [[$block findBTerm core_clk] getNet]
  set root_net [odb::dbNet_create $block lane_clk_root]
  $root_net setSigType CLOCK
  set root [odb::dbInst_create $block $master lane_clk_root]
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  set leaves {}
  foreach iterm $lane_clock_pins {
    set lane [$iterm getInst]
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$lane getBBox] yMin] - 2000}]
    dict lappend leaves $y [list $iterm $x]
  }
  set x_sum 0
  foreach {y row} $leaves {
    foreach leaf $row {
      incr x_sum [lindex $leaf 1]
    }
  }
  set centre_x [expr {$x_sum / [llength $lane_clock_pins]}]
  set y_sum 0
  set index 0
  foreach {y row} $leaves {
    set row_net [odb::dbNet_create $block lane_clk_row_$index]
    $row_net setSigType CLOCK
    set row_buffer [odb::dbInst_create $block $master lane_clk_row_$index]
    [$row_buffer findITerm A] connect $root_net
    [$row_buffer findITerm Y] connect $row_net
    $row_buffer setLocation $centre_x $y
    $row_buffer setPlacementStatus PLACED
    foreach leaf $row {
      lassign $leaf iterm x
      set lane [$iterm getInst]
      set buffer [odb::dbInst_create $block $master [$lane getName]_clk]
      set leaf_net [odb::dbNet_create $block [$lane getName]_clk]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $row_net
      [$buffer findITerm Y] connect $leaf_net
      $iterm connect $leaf_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr y_sum $y
    incr index
  }
  $root setLocation $centre_x [expr {$y_sum / $index}]
  $root setPlacementStatus PLACED
}

# SCAN CHAINS BY LEAF
scan_restitch $level 8 $::env(SCAN_SYNC_FIRST)

detailed_placement
check_placement -verbose
global_connect
check_supplies

# The timer in this session still reads the gated branches as 200 ps later
# than the rest, which a fresh session does not, so timing is repaired and
# reported in a session of its own.
write_db $out/5_cts.odb
