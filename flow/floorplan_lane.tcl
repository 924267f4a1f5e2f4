source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tracks.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports

read_kit_views SS
read_verilog $out/1_synth.v
link_design gue_lane

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SCAN FLOPS
scan_replace_flops

# OUTLINE
# The outline was fixed at RTL freeze, from 52% starting utilization at
# 1.5:1, and is taken as given so that a later netlist cannot move it. The
# die keeps a margin of two rows outside the core, enough for the edge rails
# and their vias.
set row_height 0.27
set site_width 0.054
set margin 0.54
set die_width $::env(LANE_DIE_WIDTH_UM)
set die_height $::env(LANE_DIE_HEIGHT_UM)
set width [expr {$die_width - 2 * $margin}]
set height [expr {$die_height - 2 * $margin}]
foreach {size pitch} [list $width $site_width $height $row_height] {
  if {abs($size / $pitch - round($size / $pitch)) > 1e-6} {
    error "floorplan: core side $size um is not a multiple of $pitch um"
  }
}

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: die %.2f x %.2f um, starting utilization %.1f%%" $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# MACROS
# One row on the north edge: two vertex banks, the owner-tag array, then two
# more banks. Every macro keeps R0, so its pin edge faces west into a channel
# of its own, and the east bank closes flush with the east edge.
set tag [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $::env(LANE_TAG_PATTERN)]
if {[llength $macros] != 5 || [llength $tag] != 1} {
  error "floorplan: expected five macros, one matching $::env(LANE_TAG_PATTERN); found\
    [llength $macros] macros and tag array '$tag'"
}
set banks [lsort [lsearch -all -inline -not -exact [lmap inst $macros {$inst getName}] $tag]]
set row [concat [lrange $banks 0 1] $tag [lrange $banks 2 3]]

set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set channel [expr {floor(($width - 5 * $macro_width) / 5 / $site_width) * $site_width}]
if {$channel < $::env(LANE_CHANNEL_MIN_UM)} {
  error "floorplan: channels of $channel um, below $::env(LANE_CHANNEL_MIN_UM) um"
}
set macro_y [on_track_y [[lindex $macros 0] getMaster] [expr {$margin + $height - $macro_height}]]
set x [expr {$margin + $width - 5 * ($macro_width + $channel)}]
foreach name $row {
  set x [expr {$x + $channel}]
  place_macro -macro_name $name -location [list $x $macro_y] -orientation R0 -exact
  set x [expr {$x + $macro_width}]
}

# ROWS AND TAPS
# The halo leaves the macro pins' M4 stubs free of cells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# PINS
# South edge, grouped by interface, with the clock at the middle. Every pin is
# on M5: a mirrored lane can put the pins of only one of M3 and M5 on the
# top's tracks (their offsets differ by a quarter pitch), and 188 pins need
# about 18 um of the 106 um edge at two M5 tracks apart.
proc ports_with_prefix {prefixes} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach prefix $prefixes {
      if {[string match ${prefix}* $name]} {
        lappend names $name
      }
    }
  }
  return [lsort -dictionary $names]
}

set middle [expr {round($die_width / 2 / 0.048) * 0.048 + 0.012}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.1] -pin_size {0.024 0.2}

set sides [split $::env(LANE_PIN_GROUPS) |]
set west_groups [lindex $sides 0]
set east_groups [lindex $sides 1]
set gap 1.0
set edge_margin 2.0
foreach side {west east} groups [list $west_groups $east_groups] {
  set lists {}
  set total 0
  foreach group $groups {
    set prefixes [expr {$group eq "scan" ? {scan_ test_mode} : "${group}_"}]
    set names [ports_with_prefix $prefixes]
    lappend lists $names
    incr total [llength $names]
  }
  if {$side eq "west"} {
    set lists [linsert $lists end core_rst_n]
    incr total
    set start $edge_margin
    set stop [expr {$middle - $gap}]
  } else {
    set start [expr {$middle + $gap}]
    set stop [expr {$die_width - $edge_margin}]
  }
  set span [expr {$stop - $start - $gap * ([llength $lists] - 1)}]
  set x $start
  foreach names $lists {
    set length [expr {$span * [llength $names] / $total}]
    set_io_pin_constraint -pin_names $names -region bottom:$x-[expr {$x + $length}]
    set x [expr {$x + $length + $gap}]
  }
}
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# REPORT
set report [open $reports/floorplan.rpt w]
puts $report [format "cell area %.1f um2 (with scan flops), macro area %.1f um2" $cell_area $macro_area]
puts $report [format "core %.3f x %.3f um = %.1f um2, utilization %.3f" $width $height \
  [expr {$width * $height}] [expr {($cell_area + $macro_area) / ($width * $height)}]]
puts $report [format "die %.3f x %.3f um" $die_width $die_height]
puts $report [format "macro channel %.3f um" $channel]
foreach name $row {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $report [format "%-40s %-4s %8.3f %8.3f" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
set tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  dict set tracks $x 1
}
set off_track {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set center [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[[$box getTechLayer] getName] ne "M5" || ![dict exists $tracks $center]} {
        lappend off_track [$bterm getName]
      }
    }
  }
}
puts $report "pins off the M5 tracks: [llength $off_track] [lrange $off_track 0 9]"
close $report
if {[llength $off_track] > 0} {
  error "floorplan: [llength $off_track] pins off the M5 tracks"
}

write_db $out/2_floorplan.odb
