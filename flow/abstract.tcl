source $::env(FLOW_DIR)/kit.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set level $::env(LEVEL)
set stage $::env(VIEW_STAGE)
# The routed level's views come from the database that sign-off reads.
set database [expr {$stage eq "6_final" ? "final" : $stage}]

proc read_level_views {corners} {
  if {$::env(LEVEL) eq "gue_top"} {
    read_kit_views $corners $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  } else {
    read_kit_views $corners
  }
}

# LEF
# Each layer is written as one obstruction over the outline of all shapes,
# but M7, which must keep the tile network's reserved stripes free: there
# the abstract carries the level's own shapes as they are, written after
# the routing blockages over the stripes are removed, in this session only.
if {$::env(VIEW_KIND) eq "lef"} {
  read_level_views {}
  read_db $out/$database.odb
  write_abstract_lef -bloat_occupied_layers $out/$level.bloated.lef
  set block [ord::get_db_block]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $m7} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/$level.exact.lef

  # M7 OF THE EXACT ABSTRACT
  set exact {}
  set file [open $out/$level.exact.lef]
  set section ""
  set layer ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    } elseif {[regexp {^\s*END\M} $line]} {
      set section ""
      set layer ""
    } elseif {$section eq "obs" && $layer eq "M7"} {
      lappend exact $line
    }
  }
  close $file

  # SPLICE
  set file [open $out/$level.bloated.lef]
  set lines [split [string trimright [read $file] "\n"] "\n"]
  close $file
  set spliced {}
  set section ""
  set layer ""
  set replaced 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      if {$section eq "obs" && $layer eq "M7"} {
        lappend spliced $line {*}$exact
        set replaced 1
        continue
      }
    } elseif {[regexp {^\s*END\M} $line]} {
      set section ""
      set layer ""
    }
    if {$section eq "obs" && $layer eq "M7"} {
      continue
    }
    lappend spliced $line
  }
  if {!$replaced && [llength $exact] > 0} {
    error "the exact abstract has M7 shapes and the bloated one none"
  }
  set file [open $out/$level.lef w]
  puts $file [join $spliced "\n"]
  close $file
  file delete $out/$level.bloated.lef $out/$level.exact.lef
  exit
}

# LIBERTY OR SDC, ONE CORNER OR MODE PER SESSION
# A Liberty model is written from the constraints without their driving cell,
# which write_timing_model would otherwise count into every arc. The test
# pins stay free, so the model has the shift arcs too. A routed level is
# timed on its extracted parasitics with its clock tree propagated, and its
# SDC is written with the port budgets resolved against that tree.
set corner $::env(VIEW_CORNER)
read_level_views $corner
read_db $out/$database.odb
if {$stage eq "6_final"} {
  set ::clock_tree_built 1
}
if {$::env(VIEW_KIND) eq "lib"} {
  rename set_driving_cell sdc_set_driving_cell
  proc set_driving_cell {args} {}
  read_sdc $::env(SDC_FILE)
  rename set_driving_cell {}
  rename sdc_set_driving_cell set_driving_cell
} else {
  unset -nocomplain ::env(GUE_TEST_PINS)
  read_sdc $::env(VIEW_SDC)
}

if {$stage eq "6_final"} {
  set_propagated_clock [all_clocks]
  read_spef $out/6_final.spef
} else {
  source $::env(RC_SCRIPT)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

if {$::env(VIEW_KIND) eq "lib"} {
  write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib
} else {
  write_sdc -no_timestamp $::env(VIEW_OUT)
}
