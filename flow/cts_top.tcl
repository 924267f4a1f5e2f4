# DELAY LINE FOR THE TOP
# The lanes' registers see their clock pin's arrival plus the insertion
# delay of their view. A line of buffers between the clock port and the
# top's own tree brings the top's registers to that mean arrival.
set block [ord::get_db_block]
set view [open $::env(LANE_DIR)/gue_lane_SS.lib]
set text [read $view]
close $view
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> insertion]} {
  error "cts: no insertion delay in the lane's slow view"
}
set lane_arrival 0.0
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
  set lane_arrival [expr {$lane_arrival + [get_property [get_pins $lane/core_clk] arrival_max_rise] / 4}]
}
set target [expr {$lane_arrival + $insertion}]
set port_net [[$block findBTerm core_clk] getNet]
set loads {}
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getName] ne "lane_clk_root"} {
    lappend loads $iterm
  }
}
set driver_net $port_net
set stages 0
proc add_delay_stage {} {
  upvar block block driver_net driver_net stages stages loads loads
  incr stages
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_DELAY_BUFFER)] top_clk_delay_$stages]
  set net [odb::dbNet_create $block top_clk_delay_$stages]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm Y] connect $net
  set box [[lindex $loads 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  set driver_net $net
}

# The mean of the registers' rising arrivals at SS; mean_clock_arrival
# gives the same but took over six minutes a call here.
proc top_register_mean {} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Stages go in one at a time, each measured, until one more would leave the
# top's registers further from the lanes' than they are. A line sized from its
# first stage alone stopped 27.5 ps short: the first stage also drives the
# wire to the tree's root, so it read longer than the stages after it.
set start [top_register_mean]
set mean $start
set step 0.0
while {$target - $mean > $step / 2} {
  if {$stages >= 40} {
    error "cts: the delay line would need more than 40 stages"
  }
  add_delay_stage
  estimate_parasitics -placement
  set before $mean
  set mean [top_register_mean]
  set step [expr {$mean - $before}]
  if {$step <= 0} {
    error "cts: a delay stage did not delay the top's registers"
  }
  puts [format "cts: delay stage %d adds %.1f ps, top's registers at %.1f ps" $stages $step $mean]
}
puts [format "cts: lanes' registers at %.1f ps (pins %.1f ps, insertion %.1f ps), top's registers at %.1f ps after %d delay buffers" \
  $target $lane_arrival $insertion $mean $stages]
detailed_placement
estimate_parasitics -placement

# PORT REGISTERS
# A port register's budget counts from the registers' mean clock arrival,
# so one clocked late eats into its port's budget. A late port register is
# moved up its tree, one buffer at a time and never past a clock gate,
# until it is within PORT_SKEW_TARGET_PS of the mean.
proc port_flops {net direction depth} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set input [$iterm isInputSignal]
    if {[$master isSequential]} {
      if {($direction eq "INPUT" && $input && $pin eq "D") || ($direction eq "OUTPUT" && !$input && $pin in {Q QN})} {
        lappend found $inst
      }
    } elseif {$depth < 6 && [regexp {^(BUF|INV|HB[0-9])} [$master getName]]} {
      if {$direction eq "INPUT" && $input} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend found {*}[port_flops [$output getNet] $direction [expr {$depth + 1}]]
          }
        }
      } elseif {$direction eq "OUTPUT" && !$input} {
        lappend found {*}[port_flops [[$inst findITerm A] getNet] $direction [expr {$depth + 1}]]
      }
    }
  }
  return $found
}
set port_registers {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in {core_clk fab_clk} || [$bterm getNet] eq "NULL"} {
    continue
  }
  lappend port_registers {*}[port_flops [$bterm getNet] [$bterm getIoType] 0]
}
set clock_pins {}
foreach inst [lsort -unique $port_registers] {
  foreach pin [get_pins -of_objects [sta::find_instance [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend clock_pins [list $pin [$inst findITerm CLK]]
    }
  }
}
set moved 0
set late {core_clk -1e9 fab_clk -1e9}
foreach clock {core_clk fab_clk} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  foreach entry $clock_pins {
    lassign $entry pin iterm
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || [get_name [get_property $pin clocks]] ne $clock} {
      continue
    }
    while {$arrival - $mean > $::env(PORT_SKEW_TARGET_PS)} {
      set driver ""
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $upper
      estimate_parasitics -placement
      set arrival [get_property $pin arrival_max_rise]
      incr moved
    }
    dict set late $clock [expr {max([dict get $late $clock], $arrival - $mean)}]
  }
}
puts [format "cts: %d port registers, %d moves up their trees, latest after the mean by %.1f ps (core_clk) and %.1f ps (fab_clk)" \
  [llength $clock_pins] $moved [dict get $late core_clk] [dict get $late fab_clk]]

# LONG NETS
# With the fitted layer RC the top's long band and crossbar nets fail slew
# by the hundred, and each repeater that repair puts in on global-route
# wires reroutes its net first: at the route stage that took 45 minutes for
# 690 cells. Repeaters go in here, on placement wires, and the route stage
# repairs only what is left.
repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN)
detailed_placement
estimate_parasitics -placement
