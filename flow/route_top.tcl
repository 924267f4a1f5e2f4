# REPAIR ON GLOBAL-ROUTE PARASITICS
# With the global route as its estimate, repair reroutes a net each time a
# repeater touches it, about 5 s a cell at the top. The global route's
# parasitics are therefore read back as fixed figures: repair estimates
# only the nets that it changes, from placement, and those are routed
# again in one pass at the end of each round. A changed net that the route
# then takes the long way round is seen by the next round.
for {set pass 1} {$pass <= $::env(ROUTE_REPAIR_PASSES)} {incr pass} {
  estimate_parasitics -global_routing -spef_file $reports/global_route.spef
  estimate_parasitics -placement
  foreach corner {SS FF} {
    read_spef -corner $corner $reports/global_route_$corner.spef
  }
  puts [format "route: repair round %d from setup WNS %.1f ps, hold WNS %.1f ps" $pass \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

  global_route -start_incremental
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -skip_last_gasp
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 20
  detailed_placement
  global_route -end_incremental
}

# LONG NETS
# Each net whose guides run past ROUTE_LONG_NET_UM, with its length by
# layer, for the run record.
set block [ord::get_db_block]
set report [open $reports/route_long_nets.rpt w]
set long_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set layers {}
  set total 0
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
    dict incr layers [[$guide getLayer] getName] [expr {int(round($length))}]
    set total [expr {$total + $length}]
  }
  if {$total > $::env(ROUTE_LONG_NET_UM)} {
    puts $report [format "%-60s %7.1f um  %s" [$net getName] $total $layers]
    incr long_nets
  }
}
close $report
puts "route: $long_nets nets with more than $::env(ROUTE_LONG_NET_UM) um of guides"
