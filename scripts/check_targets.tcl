# Usage: CHECK_DB=build/gue_lane/4_place.odb openroad -no_init -no_splash -exit scripts/check_targets.tcl
# Optional: CHECK_SETTINGS (default flow/settings.mk). Exits 1 on any miss.

# TARGETS
set target(utilization) 0.52
set target(aspect) 1.5
set target(keepout_um) 6.0
set target(lane_channel_max_um) 12.0
set target(chains) 8
set target(m7_reserved) [expr {1.0 / 3.0}]
set target(lane_top_layer) M6
set target(top_top_layer) M7

# The floorplan rounds the core up to whole rows and sites, which lowers the
# utilization by under half a point, and sizing in placement repair moves the
# netlist's area by well under a point more.
set tolerance(utilization) 0.010

# A die edge moves in steps of one row (0.27 um) or site, which moves the
# aspect of a 70 um lane by 0.4%.
set tolerance(aspect) 0.010

# Stripes of a third, seen through a window of a sixth of the outline, read
# between 0.30 and 0.37 wherever the stripes are cut.
set tolerance(m7_window) 0.04

set passed 0
set failed 0
set not_judged 0

proc report {item ok text} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $item: $text"
  } else {
    incr failed
    puts "FAIL $item: $text"
  }
}

# SETTINGS
# Plain assignments of flow/settings.mk. A value that refers to another
# variable is not read, and the item that needs it fails.
proc read_settings {path} {
  set values {}
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set values $name $value
    }
  }
  close $file
  return $values
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    return ""
  }
  set value [dict get $settings $name]
  if {[string first {$(} $value] >= 0} {
    return ""
  }
  return $value
}

proc number_setting {name} {
  set value [setting $name]
  if {![string is double -strict $value]} {
    return ""
  }
  return $value
}

# GEOMETRY
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc box_of {object} {
  set box [$object getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Edge-to-edge gap between two boxes; negative when they overlap.
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {max($bx0 - $ax1, $ax0 - $bx1, $by0 - $ay1, $ay0 - $by1)}]
}

proc inside {inner outer} {
  lassign $inner ix0 iy0 ix1 iy1
  lassign $outer ox0 oy0 ox1 oy1
  return [expr {$ix0 >= $ox0 && $iy0 >= $oy0 && $ix1 <= $ox1 && $iy1 <= $oy1}]
}

# Highest routing level of a master's obstructions and pins.
proc highest_layer {master} {
  set level 0
  foreach box [$master getObstructions] {
    set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set level [expr {max($level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $level
}

# Lowest routing level of an instance's signal pins.
proc lowest_pin_layer {inst} {
  set level 99
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set level [expr {min($level, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  return $level
}

# A lane whose pins lie above every shape of a macro below its pin edge is
# reached over that macro, so the two need no channel between them.
proc reached_over {lane macro} {
  if {![string match u_lane* [lindex $lane 0]]} {
    return 0
  }
  return [expr {[highest_layer [[lindex $macro 2] getMaster]] < [lowest_pin_layer [lindex $lane 2]]}]
}

# Two macros that abut side by side with no pins on the touching edges
# form one block, as the top's retire-bitmap pairs do.
proc back_to_back {first second} {
  lassign [lindex $first 1] ax0 ay0 ax1 ay1
  lassign [lindex $second 1] bx0 by0 bx1 by1
  if {min($ay1, $by1) <= max($ay0, $by0)} {
    return 0
  }
  if {$ax1 == $bx0} {
    set touching [list [pin_edge [lindex $first 2]] east [pin_edge [lindex $second 2]] west]
  } elseif {$bx1 == $ax0} {
    set touching [list [pin_edge [lindex $first 2]] west [pin_edge [lindex $second 2]] east]
  } else {
    return 0
  }
  lassign $touching first_pins first_side second_pins second_side
  return [expr {$first_pins ne $first_side && $second_pins ne $second_side}]
}

# Edge of a macro (west, east, south, north) on which its signal pins lie.
proc pin_edge {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [box_of $iterm] x0 y0 x1 y1
    if {$x1 > $x0} {
      lappend pins [list $x0 $y0 $x1 $y1]
    }
  }
  if {![llength $pins]} {
    return ""
  }
  lassign [box_of $inst] mx0 my0 mx1 my1
  set distance [dict create west 0 east 0 south 0 north 0]
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    dict incr distance west [expr {$x0 - $mx0}]
    dict incr distance east [expr {$mx1 - $x1}]
    dict incr distance south [expr {$y0 - $my0}]
    dict incr distance north [expr {$my1 - $y1}]
  }
  set best ""
  dict for {edge value} $distance {
    if {$best eq "" || $value < [dict get $distance $best]} {
      set best $edge
    }
  }
  return $best
}

# Free distance in front of one edge of a box, up to the nearest obstacle
# that overlaps it sideways, or to the outline.
proc channel {box edge obstacles outline} {
  lassign $box x0 y0 x1 y1
  lassign $outline ox0 oy0 ox1 oy1
  switch $edge {
    west  { set free [expr {$x0 - $ox0}] }
    east  { set free [expr {$ox1 - $x1}] }
    south { set free [expr {$y0 - $oy0}] }
    north { set free [expr {$oy1 - $y1}] }
  }
  set facing ""
  foreach obstacle $obstacles {
    lassign [lindex $obstacle 1] bx0 by0 bx1 by1
    if {$edge in {west east}} {
      if {$by1 <= $y0 || $by0 >= $y1} continue
      set distance [expr {$edge eq "west" ? $x0 - $bx1 : $bx0 - $x1}]
    } else {
      if {$bx1 <= $x0 || $bx0 >= $x1} continue
      set distance [expr {$edge eq "south" ? $y0 - $by1 : $by0 - $y1}]
    }
    if {$distance >= 0 && $distance < $free} {
      set free $distance
      set facing [lindex $obstacle 0]
    }
  }
  return [list $free $facing]
}

proc opposite {edge} {
  return [dict get {west east east west south north north south} $edge]
}

proc display {name} {
  return [string map {\\ ""} $name]
}

# DATABASE
if {![info exists ::env(CHECK_DB)]} {
  puts "check_targets: set CHECK_DB to the placed database"
  exit 1
}
set settings_path [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.mk"}]
foreach path [list $::env(CHECK_DB) $settings_path] {
  if {![file readable $path]} {
    puts "check_targets: cannot read $path"
    exit 1
  }
}
set settings [read_settings $settings_path]
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level [$block getName]
if {$level ni {gue_lane gue_top}} {
  puts "check_targets: $::env(CHECK_DB) holds $level, not gue_lane or gue_top"
  exit 1
}
set die [rect_of [$block getDieArea]]
set core [rect_of [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [um [expr {$die_x1 - $die_x0}]]
set die_height [um [expr {$die_y1 - $die_y0}]]
puts "check_targets: $level from $::env(CHECK_DB), die [format %.3f $die_width] x [format %.3f $die_height] um"

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [$inst getName] [box_of $inst] $inst]
  }
}

# UTILIZATION AND ASPECT
if {$level eq "gue_lane"} {
  # Cells that the flow adds after the floorplan (taps, port and repair
  # buffers) carry the tools' plain names, so the starting area counts the
  # netlist's cells only: Yosys names (_123_) and those with a '.', '$' or '['.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [display [$inst getName]]
    if {![$master isBlock]} {
      if {[$master getType] ne "CORE"} continue
      if {![regexp {^_[0-9]+_$|[.$\[]} $name]} continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign $core core_x0 core_y0 core_x1 core_y1
  set core_area [expr {[um [expr {$core_x1 - $core_x0}]] * [um [expr {$core_y1 - $core_y0}]]}]
  set utilization [expr {$area / $core_area}]

  # The target is the starting utilization. On a routed database the
  # repairs have resized the netlist's cells, so the figure is shown but
  # judged only on the placed database.
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$routed} {
    incr not_judged
    puts [format "NOT JUDGED utilization: %.1f%% of the core (%.0f of %.0f um2) on a routed database, whose cells the repairs have resized; the starting utilization is judged on the placed database" \
      [expr {100 * $utilization}] $area $core_area]
  } else {
    set ok [expr {abs($utilization - $target(utilization)) <= $tolerance(utilization)}]
    report utilization $ok [format "%.1f%% of the core (%.0f of %.0f um2), target %.0f%% within %.1f points" \
      [expr {100 * $utilization}] $area $core_area [expr {100 * $target(utilization)}] \
      [expr {100 * $tolerance(utilization)}]]
  }

  # The outline is fixed in the settings, and the database must hold it.
  set aspect [expr {$die_width / $die_height}]
  set width_setting [number_setting LANE_DIE_WIDTH_UM]
  set height_setting [number_setting LANE_DIE_HEIGHT_UM]
  set ok [expr {abs($aspect / $target(aspect) - 1) <= $tolerance(aspect)
                && $width_setting ne "" && abs($width_setting - $die_width) < 0.001
                && $height_setting ne "" && abs($height_setting - $die_height) < 0.001}]
  report aspect $ok [format "outline %.3f x %.3f um, %.3f:1, target %.1f:1 within %.0f%%, settings %s x %s" \
    $die_width $die_height $aspect $target(aspect) [expr {100 * $tolerance(aspect)}] \
    [expr {$width_setting eq "" ? "not set" : $width_setting}] [expr {$height_setting eq "" ? "not set" : $height_setting}]]
}

# KEEP-OUTS AND CHANNELS
# Every macro keeps the target distance from every other, and the edge that
# carries its pins faces a channel of that width, twice over where two pin
# edges face each other. At the top the lanes count as obstacles too.
set misses {}
set widths {}
# Lane: four vertex banks and the tag array. Top: four lanes, four
# retire-bitmap banks and the two spill macros.
set expected [expr {$level eq "gue_lane" ? 5 : 10}]
if {[llength $macros] != $expected} {
  lappend misses "[llength $macros] macros, planned $expected"
}
if {$level eq "gue_lane"} {
  set minimum [number_setting LANE_CHANNEL_MIN_UM]
  if {$minimum eq "" || $minimum < $target(keepout_um)} {
    lappend misses "LANE_CHANNEL_MIN_UM is [expr {$minimum eq "" ? "not set" : "$minimum um"}]"
  }
}
foreach first $macros {
  lassign $first name box inst
  if {![inside $box $die]} {
    lappend misses "[display $name] lies outside the die"
  }
  foreach second $macros {
    if {[string compare [lindex $second 0] $name] <= 0} continue
    set distance [um [gap $box [lindex $second 1]]]
    if {$distance < 1e-6 && [back_to_back $first $second]} {
      continue
    }
    if {[reached_over $first $second] || [reached_over $second $first]} {
      continue
    }
    if {$distance < $target(keepout_um) - 1e-6} {
      lappend misses [format "%s and %s are %.2f um apart" [display $name] [display [lindex $second 0]] $distance]
    }
  }
  set edge [pin_edge $inst]
  if {$edge eq ""} {
    lappend misses "[display $name] has no placed signal pins"
    continue
  }
  set others [lsearch -all -inline -not -index 0 -exact $macros $name]
  lassign [channel $box $edge $others $die] free facing
  set need $target(keepout_um)
  if {$facing ne ""} {
    set facing_inst [lindex [lsearch -inline -index 0 -exact $macros $facing] 2]
    if {[pin_edge $facing_inst] eq [opposite $edge]} {
      set need [expr {2 * $target(keepout_um)}]
    }
  }
  set free [um $free]
  lappend widths [format "%s %s %.1f" [display $name] $edge $free]
  if {$free < $need - 1e-6 && $facing ne "" && [string match u_lane* $name]
      && [highest_layer [$facing_inst getMaster]] < [lowest_pin_layer $inst]} {
    # A lane's pins sit above the band macro's every shape, so they are
    # reached over it.
    lappend widths [format "%s pins above %s" [display $name] [display $facing]]
    continue
  }
  if {$free < $need - 1e-6} {
    lappend misses [format "%s has %.2f um in front of its %s pin edge, needs %.1f" [display $name] $free $edge $need]
  }
}
if {$level eq "gue_top"} {
  set lanes [lsearch -all -inline -glob -index 0 $macros u_lane*]
  foreach first $lanes {
    foreach second $lanes {
      if {[string compare [lindex $second 0] [lindex $first 0]] <= 0} continue
      lassign [lindex $first 1] ax0 ay0 ax1 ay1
      lassign [lindex $second 1] bx0 by0 bx1 by1
      set side_by_side [expr {min($ay1, $by1) > max($ay0, $by0) || min($ax1, $bx1) > max($ax0, $bx0)}]
      set distance [um [gap [lindex $first 1] [lindex $second 1]]]
      if {$side_by_side && $distance > $target(lane_channel_max_um) + 1e-6} {
        lappend misses [format "channel of %.2f um between %s and %s, at most %.0f" $distance \
          [lindex $first 0] [lindex $second 0] $target(lane_channel_max_um)]
      }
    }
  }
}
report keepouts [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] : "[llength $macros] macros, pin channels (um): [join $widths {, }]"}]

# MACRO ORIENTATION
# Lane: one row flush with the north edge, west to east bank 0, bank 1, tag
# array, bank 2, bank 3, all in R0 with their pins west, so that each pin
# edge faces a channel of its own and the east bank stands on the core edge.
# Top: lane 0 south-west and lane 2 north-west in R0, lane 1 south-east and
# lane 3 north-east in MY. The six macros stand in the band below the lanes,
# and each retire-bitmap bank under its own lane.
set misses {}
set placed {}
if {$level eq "gue_lane"} {
  set planned {bank0 west bank1 west tag west bank2 west bank3 west}
  set tag_pattern [setting LANE_TAG_PATTERN]
  foreach macro $macros {
    lassign $macro name box inst
    if {[regexp {g_bank\\?\[([0-3])\\?\]} $name -> bank]} {
      set role bank$bank
    } elseif {$tag_pattern ne "" && [string match $tag_pattern $name]} {
      set role tag
    } else {
      lappend misses "[display $name] is neither a vertex bank nor the tag array"
      continue
    }
    if {[dict exists $placed $role]} {
      lappend misses "two macros are $role"
    }
    dict set placed $role [list $box [pin_edge $inst] [$inst getOrient] $name]
  }
  set order {}
  dict for {role expected} $planned {
    if {![dict exists $placed $role]} {
      lappend misses "no $role"
      continue
    }
    lassign [dict get $placed $role] box edge orient name
    lappend order [list $role [lindex $box 0]]
    if {$edge ne $expected} {
      lappend misses "$role ([display $name], $orient) has its pins $edge, planned $expected"
    }
    set north [um [expr {[lindex $core 3] - [lindex $box 3]}]]
    if {abs($north) > 0.3} {
      lappend misses [format "%s stands %.2f um from the north edge of the core" $role $north]
    }
  }
  set west_to_east [lmap entry [lsort -integer -index 1 $order] {lindex $entry 0}]
  if {$west_to_east ne [lmap entry $order {lindex $entry 0}]} {
    lappend misses "row order west to east is $west_to_east"
  }
} else {
  foreach name {u_lane0 u_lane1 u_lane2 u_lane3} orient {R0 MY R0 MY} {
    set entry [lsearch -inline -index 0 -exact $macros $name]
    if {$entry eq ""} {
      lappend misses "no $name"
      continue
    }
    lassign $entry name box inst
    dict set placed $name $box
    if {[$inst getOrient] ne $orient} {
      lappend misses "$name is [$inst getOrient], planned $orient"
    }
  }
  foreach {west east} {u_lane0 u_lane1 u_lane2 u_lane3} {
    if {[dict exists $placed $west] && [dict exists $placed $east]
        && [lindex [dict get $placed $west] 2] > [lindex [dict get $placed $east] 0]} {
      lappend misses "$west is not west of $east"
    }
  }
  foreach {south north} {u_lane0 u_lane2 u_lane1 u_lane3} {
    if {[dict exists $placed $south] && [dict exists $placed $north]
        && [lindex [dict get $placed $south] 3] > [lindex [dict get $placed $north] 1]} {
      lappend misses "$south is not south of $north"
    }
  }
  set band_top [expr {[dict exists $placed u_lane0] ? [lindex [dict get $placed u_lane0] 1] : [lindex $core 3]}]
  foreach macro $macros {
    lassign $macro name box inst
    if {[string match u_lane* $name]} continue
    if {[lindex $box 3] > $band_top} {
      lappend misses "[display $name] rises into the lanes above the band"
    }
    if {[regexp {g_bank\\?\[([0-3])\\?\]} $name -> bank] && [dict exists $placed u_lane$bank]} {
      lassign [dict get $placed u_lane$bank] lx0 ly0 lx1 ly1
      set centre [expr {([lindex $box 0] + [lindex $box 2]) / 2}]
      if {$centre < $lx0 || $centre > $lx1} {
        lappend misses "[display $name] is not under u_lane$bank"
      }
    }
  }
}
set orients [lmap macro $macros {format "%s %s" [display [lindex $macro 0]] [[lindex $macro 2] getOrient]}]
report orientation [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] : [join $orients ", "]}]

# PIN SIDES
set misses {}
set tolerance_dbu [expr {round(0.05 * $dbu)}]
set sides {}
if {$level eq "gue_lane"} {
  set rules {* south}
} else {
  set rules {ing_* west egr_* east fab_* south scan_* south test_mode south core_clk south core_rst_n south}
}
set count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern edge} $rules {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  if {$expected eq ""} {
    lappend misses "$name has no planned edge"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![llength $boxes]} {
    lappend misses "$name is not placed"
    continue
  }
  incr count
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set on [dict create \
      west [expr {$x0 - $die_x0 <= $tolerance_dbu}] east [expr {$die_x1 - $x1 <= $tolerance_dbu}] \
      south [expr {$y0 - $die_y0 <= $tolerance_dbu}] north [expr {$die_y1 - $y1 <= $tolerance_dbu}]]
    if {![dict get $on $expected]} {
      lappend misses "$name is not on the $expected edge"
      break
    }
  }
  if {$name eq "core_clk"} {
    lassign [lindex $boxes 0] x0 y0 x1 y1
    set offset [um [expr {($x0 + $x1) / 2 - ($die_x0 + $die_x1) / 2}]]
    if {abs($offset) > 0.05 * $die_width} {
      lappend misses [format "core_clk is %.1f um from the middle of the edge" $offset]
    }
  }
}
report pins [expr {![llength $misses]}] [expr {[llength $misses] ? "[llength $misses] misses: [join [lrange $misses 0 9] {; }]" : "$count ports on their planned edges"}]

# ROUTING LAYERS
# The flow's setting names the top routing layer. No signal pin or wire may
# lie above it, and at the top a third of M7 is held by routing blockages,
# spread over the whole outline.
set misses {}
set tech [ord::get_db_tech]
set setting_name [expr {$level eq "gue_lane" ? "LANE_ROUTING_LAYERS" : "TOP_ROUTING_LAYERS"}]
set planned [expr {$level eq "gue_lane" ? $target(lane_top_layer) : $target(top_top_layer)}]
set layers [setting $setting_name]
if {![regexp {^M1-(M[0-9])$} $layers -> top_layer]} {
  lappend misses "$setting_name is [expr {$layers eq "" ? "not set" : "'$layers'"}], planned M1-$planned"
  set top_layer $planned
} elseif {$top_layer ne $planned} {
  lappend misses "$setting_name = $layers, planned M1-$planned"
}
set limit [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        incr high_pins
      }
    }
  }
}
if {$high_pins} {
  lappend misses "$high_pins signal pin shapes above $top_layer"
}
set detail "signal pins within M1-$top_layer (routed wires are left to the sign-off's routing check)"

if {$level eq "gue_top"} {
  set period [number_setting TOP_M7_RESERVED_PERIOD_UM]
  set width [number_setting TOP_M7_RESERVED_WIDTH_UM]
  if {$period eq "" || $width eq "" || abs($width / $period - $target(m7_reserved)) > 0.005} {
    lappend misses "the flow reserves [expr {$period eq "" || $width eq "" ? "no share" : "$width of $period um"}] of M7, planned one third"
  }
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set windows 6
  set worst_low 1.0
  set worst_high 0.0
  for {set i 0} {$i < $windows} {incr i} {
    for {set j 0} {$j < $windows} {incr j} {
      set wx0 [expr {$die_x0 + ($die_x1 - $die_x0) * $i / $windows}]
      set wx1 [expr {$die_x0 + ($die_x1 - $die_x0) * ($i + 1) / $windows}]
      set wy0 [expr {$die_y0 + ($die_y1 - $die_y0) * $j / $windows}]
      set wy1 [expr {$die_y0 + ($die_y1 - $die_y0) * ($j + 1) / $windows}]
      set covered 0.0
      foreach stripe $stripes {
        lassign $stripe x0 y0 x1 y1
        set dx [expr {min($x1, $wx1) - max($x0, $wx0)}]
        set dy [expr {min($y1, $wy1) - max($y0, $wy0)}]
        if {$dx > 0 && $dy > 0} {
          set covered [expr {$covered + double($dx) * $dy}]
        }
      }
      set share [expr {$covered / (double($wx1 - $wx0) * ($wy1 - $wy0))}]
      set worst_low [expr {min($worst_low, $share)}]
      set worst_high [expr {max($worst_high, $share)}]
    }
  }
  if {$worst_low < $target(m7_reserved) - $tolerance(m7_window) || $worst_high > $target(m7_reserved) + $tolerance(m7_window)} {
    lappend misses [format "M7 blockages hold %.0f%% to %.0f%% of each sixth of the outline, planned a third" \
      [expr {100 * $worst_low}] [expr {100 * $worst_high}]]
  }
  append detail [format ", M7 reserved %.0f%% to %.0f%% across the outline" [expr {100 * $worst_low}] [expr {100 * $worst_high}]]
}
report layers [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] : $detail}]

# SCAN CHAINS
# A chain is traced from scan_in[k] through SI pins, and through buffers,
# inverters and lockup latches on the way, to scan_out[k]. Hold repair can
# string a dozen buffers into one link. At the top the chain passes through
# chain k of lanes 0 to 3 in turn, and reaches scan_out[k] through an AND
# gate with scan_en.
proc driven_by_port {net port depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && $depth < 40} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]]} {
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          return [driven_by_port [$input getNet] $port [expr {$depth + 1}]]
        }
      }
    }
  }
  return 0
}

proc gated_by_scan_enable {inst pin} {
  if {![regexp {^AND2} [[$inst getMaster] getName]] || $pin ni {A B}} {
    return 0
  }
  set other [$inst findITerm [expr {$pin eq "A" ? "B" : "A"}]]
  return [expr {$other ne "NULL" && [$other getNet] ne "NULL" && [driven_by_port [$other getNet] scan_en 0]}]
}

proc scan_successors {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[regexp {^scan_in\[([0-9]+)\]$} $pin]} {
        lappend found [list lane $inst $pin]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst]
    } elseif {$depth < 40 && (([regexp {^(BUF|INV|HB[0-9]|DLL|DHL)} [$master getName]] && $pin in {A D})
                             || [gated_by_scan_enable $inst $pin])} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_successors [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

proc flop_output {inst} {
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set misses {}
set lengths {}
set on_chain [dict create]
for {set chain 0} {$chain < $target(chains)} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend misses "chain $chain: no scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set flops 0
  set lanes {}
  set status ""
  while {$status eq ""} {
    set next [scan_successors $net 0]
    if {[llength $next] == 0} {
      set status [expr {$flops == 0 ? "not stitched" : "broken after $flops flops"}]
      break
    }
    if {[llength $next] > 1} {
      set status "forks after $flops flops"
      break
    }
    lassign [lindex $next 0] kind object pin
    switch $kind {
      flop {
        if {[dict exists $on_chain $object]} {
          set status "meets a flop twice"
          break
        }
        dict set on_chain $object $chain
        incr flops
        set net [flop_output $object]
        if {$net eq "NULL"} {
          set status "ends at an unconnected flop"
        }
      }
      lane {
        lappend lanes [$object getName]
        if {$pin ne "scan_in\[$chain\]"} {
          set status "enters [$object getName] at $pin"
          break
        }
        set output [$object findITerm "scan_out\[$chain\]"]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        if {$net eq "NULL"} {
          set status "leaves [$object getName] nowhere"
        }
      }
      port {
        set status [expr {[$object getName] eq "scan_out\[$chain\]" ? "done" : "ends at [$object getName]"}]
      }
    }
  }
  if {$status ne "done"} {
    lappend misses "chain $chain $status"
    continue
  }
  if {$level eq "gue_top" && $lanes ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
    lappend misses "chain $chain passes [expr {[llength $lanes] ? $lanes : "no lane"}], planned u_lane0 to u_lane3"
  }
  if {$flops == 0} {
    lappend misses "chain $chain holds no flop of this level"
  }
  lappend lengths $flops
}

# Full scan: every flop of the level is on a chain, but for the kit's
# asynchronous flops (reset synchronizers and status flags), clock gates and
# lockup latches.
set off_chain 0
set example ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match DFFASRHQN* [$master getName]]} continue
  if {[regexp {^(DLL|DHL|ICG)} [$master getName]]} continue
  if {![dict exists $on_chain $inst]} {
    incr off_chain
    if {$example eq ""} {
      set example [display [$inst getName]]
    }
  }
}
if {$off_chain && [dict size $on_chain]} {
  lappend misses "$off_chain flops on no chain, such as $example"
}
if {[llength [lsearch -all $misses "*not stitched"]] == $target(chains)} {
  report chains 0 "chains are not stitched: scan_in\[0\] to scan_in\[[expr {$target(chains) - 1}]\] reach no scan flop of this level"
} else {
  report chains [expr {![llength $misses]}] [expr {[llength $misses] ? [join $misses "; "] \
    : "$target(chains) chains of [join $lengths {, }] flops of this level"}]
}

# RESULT
puts "check_targets: $passed passed, $failed failed[expr {$not_judged ? ", $not_judged not judged" : ""}]"
exit [expr {$failed > 0}]
