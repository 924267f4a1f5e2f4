# CHANNEL REPEATERS
# M7 over the lanes is taken by the reserved stripes and the power straps,
# so a net between a north lane and the band runs through the channel
# between the lane rows and down the channel between the south lanes. The
# placement estimate draws it straight across a south lane instead, and
# global route read such nets at up to 1 ns. Each net that crosses the
# south lanes' row gets a repeater at each end of the vertical channel, so
# that its segments follow the route that it must take.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set west [[$block findInst u_lane0] getBBox]
set east [[$block findInst u_lane1] getBBox]
set north [[$block findInst u_lane2] getBBox]
set channel_x [expr {([$west xMax] + [$east xMin]) / 2}]
set channel_width [expr {[$east xMin] - [$west xMax]}]
set upper_y [expr {([$west yMax] + [$north yMin]) / 2}]
set lower_y [expr {[$west yMin] - 2 * $dbu}]
set master [[ord::get_db] findMaster $::env(CHANNEL_BUFFER)]

# The placement's own repeaters on these nets stand on the straight line
# and would send the signal back across the band from the channel, so they
# are taken out first. Repair puts new ones in after the clock tree.
proc repeater_chain {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![string match BUF* [[$inst getMaster] getName]] || [string match port_buffer* $name]} {
      continue
    }
    if {$direction eq "down" && [$iterm isInputSignal]} {
      lappend found $name {*}[repeater_chain [[$inst findITerm Y] getNet] down]
    } elseif {$direction eq "up" && [$iterm isOutputSignal]} {
      lappend found $name {*}[repeater_chain [[$inst findITerm A] getNet] up]
    }
  }
  return $found
}
set repeaters {}
foreach lane {u_lane2 u_lane3} {
  foreach iterm [[$block findInst $lane] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend repeaters {*}[repeater_chain $net [expr {[$iterm isOutputSignal] ? "down" : "up"}]]
  }
}
set repeaters [lsort -unique $repeaters]
if {[llength $repeaters] > 0} {
  remove_buffers {*}[lmap name $repeaters {get_cells $name}]
}
puts "cts: [llength $repeaters] placement repeaters taken off the north lanes' nets"

proc terminal_y {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

set crossing 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getBTerms] ne ""} {
    continue
  }
  set driver ""
  set above {}
  set below {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set y [terminal_y $iterm]
    if {$y >= [$west yMax]} {
      lappend above $iterm
    } elseif {$y <= [$west yMin]} {
      lappend below $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  set driver_y [terminal_y $driver]
  if {$driver_y >= [$west yMax] && [llength $below] > 0} {
    set far $below
    set chain [list $upper_y $lower_y]
  } elseif {$driver_y <= [$west yMin] && [llength $above] > 0} {
    set far $above
    set chain [list $lower_y $upper_y]
  } else {
    continue
  }

  # Repeaters stand in a column along the channel's centre, a little apart
  # so that the legalizer keeps them in the channel.
  set offset [expr {(($crossing % 9) - 4) * $channel_width / 10}]
  set source $net
  foreach y $chain end {first second} {
    set name channel_${end}_$crossing
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($channel_x + $offset)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    set source $output
  }
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $source
  }
  incr crossing
}
puts "cts: $crossing nets cross the south lanes' row, each with two channel repeaters"
detailed_placement
