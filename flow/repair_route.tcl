# Procedures shared by the routed repair (flow/routed_repair.tcl), the
# step that undoes it at leftover markers (flow/routed_undo.tcl) and the
# sizing after it (flow/routed_size.tcl).

# The router names each pin without an access point in its log; the nets
# of every cell so named are routed again, and the router starts over.
proc route_incrementally {block reports} {
  set attempt 0
  while {[catch {tee -file $reports/repair_route.log [list detailed_route -output_drc $reports/repair_drc.rpt \
      -droute_end_iter $::env(ROUTED_REPAIR_ITERATIONS) -verbose 1]} message]} {
    set log [open $reports/repair_route.log]
    set text [read $log]
    close $log
    set names [lmap {match name} [regexp -all -inline {DRT-1231\] Pin (\S+)/[^/\s]+ does not have} $text] {set name}]
    if {[llength $names] == 0 || [incr attempt] > 5} {
      error $message
    }
    foreach inst_name [lsort -unique $names] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "repair: DRT-1231 names $inst_name, which the database does not hold"
      }
      set nets 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr nets
        }
      }
      puts "repair: DRT-1231 at $inst_name, its $nets routed nets are routed again"
    }
  }
}

# The markers that the incremental route left, with the nets and cells
# that they name.
proc marker_sources {reports} {
  set drc [open $reports/repair_drc.rpt]
  set text [read $drc]
  close $drc
  set nets {}
  set insts {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        dict set nets $name 1
      } elseif {[regexp {^inst:(.+)$} $source -> name]} {
        dict set insts $name 1
      }
    }
  }
  set markers [regexp -all -line {^violation type:} $text]
  set sourced [regexp -all -line {^\s*srcs:} $text]
  if {$sourced != $markers} {
    error "repair: read sources of $sourced of the $markers markers in repair_drc.rpt"
  }
  return [list $markers [dict keys $nets] [dict keys $insts]]
}
proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  return $net
}
proc find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {\\ {}} $name]]
  }
  return $inst
}
proc routed_nets_of {inst} {
  set names {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      lappend names [$net getName]
    }
  }
  return $names
}

# A net's pins, as instance/pin names, to find nets whose pins changed.
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]]
}

# Legalizes the cells given, every other placed cell held where it is.
proc legalize_only {block insts} {
  if {[llength $insts] == 0} {
    return
  }
  set moving {}
  foreach inst $insts {
    dict set moving $inst 1
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $moving $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

proc slew_violations {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  return [regexp -all -line {\(VIOLATED\)$} $text]
}
# The nets of the pins that report_check_types lists as violators.
proc slew_violator_nets {} {
  set block [ord::get_db_block]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set nets {}
  set previous ""
  set parsed 0
  foreach line [split $text \n] {
    # A long pin name stands on a line of its own, its figures on the next.
    if {[regexp {^\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line] && $previous ne ""} {
      set pin $previous
    } elseif {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} $line -> pin]} {
      set previous [expr {[regexp {^(\S+)$} $line -> name] ? $name : ""}]
      continue
    }
    set previous ""
    incr parsed
    set slash [string last / $pin]
    if {$slash < 0} {
      set bterm [$block findBTerm $pin]
      if {$bterm eq "NULL"} {
        error "slew_violator_nets: no port $pin"
      }
      set net [$bterm getNet]
    } else {
      set inst_name [string map {[ \\[ ] \\]} [string range $pin 0 [expr {$slash - 1}]]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        error "slew_violator_nets: no instance $inst_name"
      }
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm eq "NULL"} {
        error "slew_violator_nets: no pin $pin"
      }
      set net [$iterm getNet]
    }
    # A pin without a net (a tied or open input) has no wire to repeat.
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  set listed [regexp -all -line {\(VIOLATED\)$} $text]
  if {$parsed != $listed} {
    error "slew_violator_nets: read $parsed of the $listed violators that the report lists"
  }
  return $nets
}

# The next larger buffer or inverter of the same threshold voltage that the
# flow may use, or nothing for any other cell.
proc larger_drive {master_name} {
  set cell [lindex [get_lib_cells -quiet */$master_name] 0]
  if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])
      || ![regexp {^(BUF|INV)x[^_]+(_ASAP7_75t_\w+)$} $master_name -> kind suffix]} {
    return ""
  }
  set area [get_property $cell area]
  set best ""
  foreach candidate [get_lib_cells -quiet */${kind}x*$suffix] {
    set candidate_area [get_property $candidate area]
    if {[get_property $candidate dont_use] || $candidate_area <= $area
        || [[ord::get_db] findMaster [get_property $candidate name]] eq "NULL"} {
      continue
    }
    if {$best eq "" || $candidate_area < $best_area} {
      set best [get_property $candidate name]
      set best_area $candidate_area
    }
  }
  return $best
}
