source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/tracks.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports

read_kit_views SS $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
read_verilog $out/1_synth.v
link_design gue_top

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SCAN FLOPS
scan_replace_flops

# INSTANCES BY KIND
set lanes {}
set banks {}
set spill {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  switch -glob [$master getName] {
    gue_lane {lappend lanes $inst}
    fakeregfile_64x64 {lappend banks $inst}
    fakeram_256x64 {lappend spill $inst}
    default {set cell_area [expr {$cell_area + $area}]}
  }
  if {[$master isBlock] && [$master getName] ne "gue_lane"} {
    set macro_area [expr {$macro_area + $area}]
  }
}
set lanes [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $lanes]
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[llength $lanes] != 4 || [llength $banks] != 4 || [llength $spill] < 1} {
  error "floorplan: expected four lanes, four retire banks and the spill RAM; found\
    [llength $lanes], [llength $banks] and [llength $spill]"
}

# OUTLINE
# The lanes stand in a 2 x 2 block over a band that holds the top's own
# logic and macros. Lane x positions keep every lane pin on an M5 track: an
# R0 lane starts on the track pitch, and a mirrored lane ends a half pitch off
# it. The core's east edge is the mirrored lanes' east edge and lies on the
# site grid too. Both hold every 0.432 um, so the vertical channel comes
# within 0.216 um of its target.
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [um [$lane_master getWidth]]
set lane_height [um [$lane_master getHeight]]
set row_height 0.27
set site_width 0.054
set pitch 0.048
set band $::env(TOP_BAND_UM)

# The lanes close flush with the core on the west, east and north, so the
# grid leaves no slivers beside them. The core starts on the site grid, and
# its west edge also on the M5 track pitch (0.432 um is a multiple of both).
set margin_x 0.432
set margin 0.54
set west_x $margin_x
set target [expr {$west_x + 2 * $lane_width + $::env(TOP_LANE_CHANNEL_UM)}]
set east_end 0
for {set sites 0} {$west_x + $sites * $site_width < $target + 0.432} {incr sites} {
  set x [expr {$west_x + $sites * $site_width}]
  set phase [expr {round($x * 1000) % 48}]
  if {$phase == 24 && abs($x - $target) < abs($east_end - $target)} {
    set east_end $x
  }
}
set east_x [expr {$east_end - $lane_width}]
set channel_x [expr {$east_x - $west_x - $lane_width}]

set south_y [expr {$margin + ceil($band / $row_height) * $row_height}]
set north_y [expr {$south_y + ceil(($lane_height + $::env(TOP_LANE_CHANNEL_UM)) / $row_height) * $row_height}]
set channel_y [expr {$north_y - $south_y - $lane_height}]

set core_width [expr {$east_end - $margin_x}]
set core_height [expr {$north_y + $lane_height - $margin}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin [expr {$margin_x + $core_width}] [expr {$margin + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# LANES
foreach inst $lanes x [list $west_x $east_x $west_x $east_x] y [list $south_y $south_y $north_y $north_y] \
    orient {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
}

# BAND MACROS
# Each retire bank sits under the retire pins of its lane, at the top of the
# band. The banks of a lane column stand back to back with their pins facing
# out. The spill RAMs stand east of the west bank pair, mirrored so that
# their pins face the crossbar in the middle, each with its own channel.
# They keep clear of the middle of the band, where the fabric port's buses
# and the clocks come up from the south edge.
proc lane_pin_x {lane pattern} {
  set sum 0.0
  set count 0
  foreach iterm [$lane getITerms] {
    if {[string match $pattern [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "floorplan: lane [$lane getName] has no pins $pattern"
  }
  return [um [expr {$sum / $count}]]
}

proc place_pair {insts center top} {
  set master [[lindex $insts 0] getMaster]
  set width [um [$master getWidth]]
  set height [um [$master getHeight]]
  set x [expr {round(($center - [llength $insts] * $width / 2) / 0.054) * 0.054}]
  set y [on_track_y $master [expr {floor(($top - $height) / 0.27) * 0.27}]]
  foreach inst $insts orient [lrange {R0 MY} 0 [llength $insts]-1] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    set x [expr {$x + $width}]
  }
}

# The south lanes carry their M5 pins on the edge above the band macros,
# whose shapes end on M4, so seven rows between them are enough. Both halos
# cover the gap, so no row is left in it. A full 6 um channel there left
# the band too crowded to route (2,334 overflows in global routing).
set band_top [expr {$south_y - ceil($::env(TOP_BAND_CLEARANCE_UM) / $row_height) * $row_height}]
place_pair [list [lindex $banks 0] [lindex $banks 2]] [lane_pin_x [lindex $lanes 0] ret_*] $band_top
place_pair [list [lindex $banks 1] [lindex $banks 3]] [lane_pin_x [lindex $lanes 1] ret_*] $band_top
set channel $::env(TOP_SPILL_CHANNEL_UM)
set x [expr {[um [[[lindex $banks 2] getBBox] xMax]] + $channel}]
foreach inst $spill {
  set master [$inst getMaster]
  set y [on_track_y $master [expr {floor(($band_top - [um [$master getHeight]]) / $row_height) * $row_height}]]
  set x [expr {round($x / $site_width) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  set x [expr {$x + [um [$master getWidth]] + $channel}]
}

# Every lane pin, mirrored or not, must land on one of the top's M5 tracks.
set tracks {}
foreach x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {
  dict set tracks $x 1
}
set off_track 0
foreach lane $lanes {
  foreach iterm [$lane getITerms] {
    if {[$iterm getSigType] in {SIGNAL CLOCK}} {
      set box [$iterm getBBox]
      if {![dict exists $tracks [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        incr off_track
      }
    }
  }
}
if {$off_track > 0} {
  error "floorplan: $off_track lane pins off the top's M5 tracks"
}

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

# CHANNELS BETWEEN LANES
# Soft blockages keep the placer's logic out of the channels, which carry the
# buses to the north lanes. Repair buffers may still land there.
create_blockage -soft -region [list [expr {$west_x + $lane_width}] $south_y $east_x [expr {$north_y + $lane_height}]]
create_blockage -soft -region [list $margin_x [expr {$south_y + $lane_height}] [expr {$margin_x + $core_width}] $north_y]

# M7 RESERVATION
# A third of the M7 tracks belong to the tile network: evenly spaced
# routing blockages over the whole die, clear of the M7 power straps.
set m7 [$tech findLayer M7]
set period $::env(TOP_M7_RESERVED_PERIOD_UM)
set reserved $::env(TOP_M7_RESERVED_WIDTH_UM)
set stripes 0
for {set x 0.0} {$x + $reserved <= $die_width} {set x [expr {$x + $period}]} {
  odb::dbObstruction_create $block $m7 [expr {round($x * $dbu)}] 0 \
    [expr {round(($x + $reserved) * $dbu)}] [expr {round($die_height * $dbu)}]
  incr stripes
}

# PINS
# Ingress on the west and egress on the east edge, both within the band. The
# fabric port, clocks, resets and scan take the south edge, with the clocks
# at its middle.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

set band_low [expr {$margin + 1.0}]
set band_high [expr {$south_y - 1.0}]
set_io_pin_constraint -pin_names [ports_matching ing_*] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [ports_matching egr_*] -region right:$band_low-$band_high

set middle [expr {$die_width / 2}]
set south_groups [list \
  [list scan_* test_mode] 0.28 0.34 \
  [list fab_req_*] 0.35 0.49 \
  [list core_rst_n core_clk fab_clk fab_rst_n] 0.49 0.51 \
  [list fab_rsp_*] 0.51 0.65]
foreach {patterns from to} $south_groups {
  set_io_pin_constraint -pin_names [ports_matching $patterns] \
    -region bottom:[expr {$from * $die_width}]-[expr {$to * $die_width}]
}
# At two tracks apart the 263 ingress pins packed into the upper 20 um of
# the west edge, and global routing overflowed M6 there (379 overflows), so
# pins stand at least five tracks apart.
place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} -min_distance 5 -min_distance_in_tracks

# REPORT
set report [open $reports/floorplan.rpt w]
puts $report [format "lane %.3f x %.3f um" $lane_width $lane_height]
puts $report [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]
puts $report [format "channels %.3f um (vertical), %.3f um (horizontal)" $channel_x $channel_y]
puts $report [format "band %.3f um high, cells %.1f um2 with scan flops, band macros %.1f um2" \
  [expr {$south_y - $margin}] $cell_area $macro_area]
set free [expr {$core_width * ($south_y - $margin) + $channel_x * 2 * $lane_height \
  + $channel_y * $core_width - $macro_area}]
puts $report [format "free area outside the lanes %.1f um2, cell utilization there %.3f" $free \
  [expr {$cell_area / $free}]]
puts $report "M7 reserved stripes $stripes, $reserved um every $period um"
puts $report "lane pins off the M5 tracks: $off_track"
foreach inst [concat $lanes $banks $spill] {
  set box [$inst getBBox]
  puts $report [format "%-34s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
    [um [$box xMin]] [um [$box yMin]]]
}
close $report

write_db $out/2_floorplan.odb
