# Procedures shared by the routed repair (flow/routed_repair.tcl) and the
# step that undoes it at leftover markers (flow/routed_undo.tcl).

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
