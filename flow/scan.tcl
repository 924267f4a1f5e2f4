# Every DFFHQN becomes the SDFH of the same drive and name, which keeps the
# QN output. The kit's asynchronous flops (reset synchronizers and flags) have
# no scan twin and stay out of the chains.
proc scan_replace_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_L$} [[$inst getMaster] getName] -> drive]} {
      lappend flops [list $inst $drive]
    }
  }

  foreach flop $flops {
    lassign $flop inst drive
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    if {$scan_master eq "NULL"} {
      error "scan_replace_flops: no SDFHx${drive}_ASAP7_75t_L"
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm getSigType] in {SIGNAL CLOCK}} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
  }
  puts "scan: [llength $flops] flip-flops replaced by SDFH"
  return [llength $flops]
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  # behind the port's own buffer, once placement has put one there
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match port_buffer_* [[[lindex $iterms 0] getInst] getName]]} {
    set net [[[[lindex $iterms 0] getInst] findITerm Y] getNet]
  }
  return $net
}

# Chains are cut from the flops sorted by x into vertical strips of equal
# count. Each chain climbs the west half of its strip and comes down the east
# half, so it starts and ends near the scan ports on the south edge. A chain
# never ends on the first stage of a synchronizer.
set ::scan_by_leaf 0

proc scan_orders {flops chains exclude_last} {
  set flops [lsort -real -index 1 $flops]
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total flops for $chains chains"
  }
  set orders {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -real -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -real -decreasing -index 2 [lrange $strip $half end]]
    set order [lmap flop [concat $up $down] {lindex $flop 0}]

    # Once the clock tree is built, flops on one leaf net follow each other,
    # in the order in which the path first meets their leaf, so that hold
    # repair pads only the steps between leaves.
    if {$::scan_by_leaf} {
      set leaves [dict create]
      foreach inst $order {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
      }
      set order [concat {*}[dict values $leaves]]
    }

    set position [expr {[llength $order] - 1}]
    while {$position > 0 && [scan_name_matches [lindex $order $position] $exclude_last]} {
      incr position -1
    }
    if {$position != [llength $order] - 1} {
      set moved [lindex $order end]
      set order [linsert [lreplace $order end end] $position $moved]
    }
    lappend orders $order
  }
  return $orders
}

# Scan flops as {instance x y}, with the clock port that each one hangs on.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFHx* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] [scan_clock_root $inst]]
    }
  }
  return $flops
}

# The clock port behind a flop, through clock gates and buffers.
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        foreach pin {CLK A} {
          set input [$driver findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  error "scan: no clock port found behind [$inst getName]"
}

# New cells go where the legalizer will find room for them.
proc scan_place_beside {inst neighbour} {
  set box [$neighbour getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

proc scan_connect {order net} {
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set net [scan_output_net $inst]
  }
  return $net
}

# Lane: eight chains from scan_in[k] to scan_out[k].
proc scan_stitch {chains exclude_last} {
  set flops [scan_flops]
  set chain 0
  foreach order [scan_orders $flops $chains $exclude_last] {
    set last [scan_connect $order [scan_port_net scan_in\[$chain\]]]
    scan_drive_port scan_out\[$chain\] $last
    puts "scan: chain $chain has [llength $order] flops"
    incr chain
  }
}

# Top: chain k runs through the top's own flops, then through chain k of
# the lanes, which the RTL already joins from the first lane to the last
# and on to scan_out.
# Flops on the second clock form a segment at the head of each chain, closed
# by a lockup latch on that clock.
proc scan_stitch_top {chains exclude_last main_clock first_lane last_lane} {
  set block [ord::get_db_block]
  set main {}
  set other {}
  foreach flop [scan_flops] {
    if {[lindex $flop 3] eq $main_clock} {
      lappend main $flop
    } else {
      lappend other $flop
    }
  }
  set main_orders [scan_orders $main $chains $exclude_last]
  set other_orders [expr {[llength $other] > 0 ? [scan_orders $other $chains {}] : {}}]

  set lane_in [$block findInst $first_lane]
  set lane_out [$block findInst $last_lane]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [scan_port_net scan_in\[$chain\]]
    set lane_si [$lane_in findITerm scan_in\[$chain\]]
    if {[$lane_si getNet] ne "NULL"} {
      $lane_si disconnect
    }

    if {[llength $other_orders] > 0} {
      set segment [lindex $other_orders $chain]
      set net [scan_connect $segment $net]
      set clock_net [[[lindex $segment end] findITerm CLK] getNet]
      set latch [$block findInst scan_lockup_$chain]
      if {$latch eq "NULL"} {
        set latch [odb::dbInst_create $block [[ord::get_db] findMaster DLLx1_ASAP7_75t_L] scan_lockup_$chain]
        scan_place_beside $latch [lindex $segment end]
        set q_net [odb::dbNet_create $block scan_lockup_${chain}_q]
        [$latch findITerm Q] connect $q_net
      }
      foreach pin {CLK D} {
        if {[[$latch findITerm $pin] getNet] ne "NULL"} {
          [$latch findITerm $pin] disconnect
        }
      }
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $net
      set net [[$latch findITerm Q] getNet]
    }

    set net [scan_connect [lindex $main_orders $chain] $net]
    $lane_si connect $net

    # The RTL gates the last lane's chain end onto scan_out with scan_en.
    set lane_so [$lane_out findITerm scan_out\[$chain\]]
    if {[$lane_so getNet] eq "NULL"} {
      error "scan: $last_lane/scan_out\[$chain\] reaches no port"
    }
    puts "scan: chain $chain has [llength [lindex $main_orders $chain]] + [llength [lindex $other_orders $chain]] top flops"
  }
}

proc scan_name_matches {inst patterns} {
  foreach pattern $patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc scan_output_net {inst} {
  set qn [$inst findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_qn]
    $qn connect $net
  }
  return $net
}

# The RTL ties scan_out low through a buffer. That buffer now takes the last
# flop of the chain, and a tie cell left without loads is removed. Only pin
# connections change, which the timer follows.
proc scan_drive_port {port net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan: no port $port or it has no net"
  }
  set port_net [$bterm getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set old_net $port_net
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${port}_scan_buffer]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
  }
  scan_remove_dead_tie $old_net
}

proc scan_remove_dead_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set tie ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set tie [$iterm getInst]
  }
  if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
  }
}

# SCAN ENABLE TREE
# Left to repair_design, the enable became a chain of thirty buffers across
# the lane. Here the loads are split into quadrants by median until a
# quadrant holds few enough for one buffer, and each level of quadrants gets
# a buffer that drives the four below it, so the tree is four or five
# buffers deep.
proc scan_enable_tree {port buffer_master leaf_loads} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [scan_unbuffer $net] {
    lassign [scan_pin_location $iterm] x y
    lappend loads [list $iterm $x $y]
  }
  set ::scan_enable_buffers 0
  set top [scan_enable_level $block $port $loads [[ord::get_db] findMaster $buffer_master] $leaf_loads]
  puts "scan: $port drives [llength $loads] loads through $::scan_enable_buffers buffers"
  return $top
}

# Timing-driven placement has already buffered the enable. Those buffers
# are taken out and their loads returned to the port's net.
proc scan_unbuffer {net} {
  set loads {}
  set buffers {}
  set removed 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [llength [$output getBTerms]] == 0} {
          lappend nets $output
          lappend buffers $inst
          continue
        }
      }
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
      odb::dbNet_destroy $output
    }
    incr removed
  }
  puts "scan: [llength $loads] loads of [$net getName] back on the port after $removed buffers"
  return $loads
}

proc scan_pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Returns the net that now drives the given loads through one new buffer.
proc scan_enable_level {block port loads master leaf_loads} {
  if {[llength $loads] > $leaf_loads} {
    set groups {}
    set by_x [lsort -integer -index 1 $loads]
    set half [expr {[llength $by_x] / 2}]
    foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
      set by_y [lsort -integer -index 2 $side]
      set quarter [expr {[llength $by_y] / 2}]
      lappend groups [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
    }
    set inputs {}
    foreach group $groups {
      if {[llength $group] > 0} {
        set input [scan_enable_level $block $port $group $master $leaf_loads]
        lappend inputs [list $input {*}[scan_pin_location $input]]
      }
    }
    set loads $inputs
  }

  set index [incr ::scan_enable_buffers]
  set buffer [odb::dbInst_create $block $master ${port}_tree_$index]
  set net [odb::dbNet_create $block ${port}_tree_$index]
  set x 0
  set y 0
  foreach load $loads {
    lassign $load iterm load_x load_y
    $iterm disconnect
    $iterm connect $net
    incr x $load_x
    incr y $load_y
  }
  $buffer setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm Y] connect $net
  set input [$buffer findITerm A]
  $input connect [[$block findBTerm $port] getNet]
  return $input
}

# RESTITCH AFTER THE CLOCK TREE
# The chains are cut again with flops of one leaf net side by side. Buffers
# that placement repair put on the old scan connections and that drive
# nothing now are removed.
proc scan_restitch {level chains exclude_last} {
  set ::scan_by_leaf 1
  if {$level eq "gue_top"} {
    scan_stitch_top $chains $exclude_last core_clk u_lane0 u_lane3
  } else {
    scan_stitch $chains $exclude_last
  }
  set ::scan_by_leaf 0

  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
          odb::dbNet_destroy $output
        }
        incr removed
        set found 1
      }
    }
  }
  puts "scan: $removed buffers without loads removed"
}
