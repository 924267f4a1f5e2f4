# Each check stops the stage with an error. A tool message that the check
# cannot classify counts as a failure too.

proc check_fail {check lines} {
  foreach line [lrange $lines 0 19] {
    puts "$check: $line"
  }
  if {[llength $lines] > 20} {
    puts "$check: ... [expr {[llength $lines] - 20}] more"
  }
  error "$check FAILED ([llength $lines] findings)"
}

# CONSTRAINTS
# Every warning from reading the SDC (an object that matches nothing, an
# option with no valid objects) fails, as do unconstrained endpoints,
# unclocked registers, loops and clock faults from check_setup.
proc read_checked_sdc {sdc} {
  if {![file readable $sdc]} {
    error "check_constraints: cannot read $sdc"
  }
  tee -variable text -quiet [list read_sdc $sdc]
  set findings {}
  foreach line [split $text \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    lappend findings $line
  }
  if {[llength $findings] > 0} {
    check_fail check_constraints $findings
  }
  puts "check_constraints: $sdc read without warnings"
}

proc check_timing_setup {} {
  tee -variable text -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks}
  set findings {}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      lappend findings $line
    }
  }
  if {[llength $findings] > 0} {
    check_fail check_setup $findings
  }

  # Ports without a delay are listed but pass: an asynchronous input is
  # bounded by set_max_delay instead, and a port with no bound at all shows
  # up above as an unconstrained endpoint.
  tee -variable text -quiet {check_setup -verbose -no_input_delay -no_output_delay}
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      puts "check_setup (listed only): $line"
    }
  }
  puts "check_setup: clean"
}

# MACROS
# Placed and fixed, on the manufacturing grid, inside the core and apart from
# each other. An SRAM's pin edge also faces a free channel of the given width.
proc check_macros {channel_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core_box [$block getCoreArea]
  set core [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  set channel [expr {round($channel_um * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set findings {}
  foreach inst $macros {
    set name [$inst getName]
    set box [inst_rect $inst]
    if {![$inst isFixed]} {
      lappend findings "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[lindex $box 0] % $grid || [lindex $box 1] % $grid} {
      lappend findings "$name is off the manufacturing grid"
    }
    if {![rect_inside $box $core]} {
      lappend findings "$name lies outside the core"
    }
    foreach other $macros {
      if {[$inst getId] < [$other getId] && [rect_overlap $box [inst_rect $other]]} {
        lappend findings "$name overlaps [$other getName]"
      }
    }
    if {$channel > 0 && [[$inst getMaster] getName] in $::env(MACRO_NAMES)} {
      set front [macro_pin_front $inst $channel]
      if {$front eq ""} {
        lappend findings "$name has signal pins on more than one edge"
        continue
      }
      if {![rect_inside $front $core]} {
        lappend findings "$name: its pin channel leaves the core"
      }
      foreach other $macros {
        if {$other ne $inst && [rect_overlap $front [inst_rect $other]]} {
          lappend findings "$name: [$other getName] stands in its pin channel"
        }
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend findings "no macros found"
  }
  if {[llength $findings] > 0} {
    check_fail check_macros $findings
  }
  puts "check_macros: [llength $macros] macros legal"
}

proc inst_rect {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc rect_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer left bottom right top
  return [expr {$x0 >= $left && $y0 >= $bottom && $x1 <= $right && $y1 <= $top}]
}

proc rect_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}]
}

# Box of the given depth in front of the edge that carries every signal pin.
proc macro_pin_front {inst depth} {
  lassign [inst_rect $inst] x0 y0 x1 y1
  set edges {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == $x0} {
      dict set edges west 1
    } elseif {[$pin xMax] == $x1} {
      dict set edges east 1
    } elseif {[$pin yMin] == $y0} {
      dict set edges south 1
    } elseif {[$pin yMax] == $y1} {
      dict set edges north 1
    } else {
      return ""
    }
  }
  if {[dict size $edges] != 1} {
    return ""
  }
  switch [dict keys $edges] {
    west {return [list [expr {$x0 - $depth}] $y0 $x0 $y1]}
    east {return [list $x1 $y0 [expr {$x1 + $depth}] $y1]}
    south {return [list $x0 [expr {$y0 - $depth}] $x1 $y0]}
    north {return [list $x0 $y1 $x1 [expr {$y1 + $depth}]]}
  }
}

# SUPPLIES
# Every supply pin of every instance on a supply net of its kind, each net
# with pins of the block, and check_power_grid clean on each.
proc check_supplies {} {
  set block [ord::get_db_block]
  set findings {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend findings "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName] ([$net getSigType])"
      }
    }
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    incr nets
    if {[llength [$net getBTerms]] == 0} {
      lappend findings "[$net getName] has no pins"
    }
    if {[catch {check_power_grid -net [$net getName]} message]} {
      lappend findings "[$net getName]: $message"
    }
  }
  if {$nets == 0} {
    lappend findings "no supply nets"
  }
  if {[llength $findings] > 0} {
    check_fail check_supplies $findings
  }
  puts "check_supplies: $pins supply pins on $nets nets connected"
}
