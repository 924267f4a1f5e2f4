# SRAM PINS ON TRACKS
# The kit's SRAM pins are 24 nm squares on M4, which the detailed router
# can only reach where they sit on an M4 track (DRT-0418, then DRT-0255 on
# the first net that needs one). This gives the highest y at or below the
# one asked for that puts every pin on a horizontally routed layer on a
# track, for a block in R0 or MY.
proc on_track_y {master y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set base [expr {round($y * $dbu)}]
  set centres {}
  set grids {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "HORIZONTAL"} {
          continue
        }
        set name [$layer getName]
        if {![dict exists $grids $name]} {
          set tracks {}
          foreach track [[$block findTrackGrid $layer] getGridY] {
            dict set tracks $track 1
          }
          dict set grids $name $tracks
        }
        lappend centres [list $name [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  if {[llength $centres] == 0} {
    error "on_track_y: [$master getName] has no pins on a horizontal layer"
  }

  for {set shift 0} {$shift < $dbu} {incr shift} {
    set on_track 1
    foreach centre $centres {
      lassign $centre name offset
      if {![dict exists [dict get $grids $name] [expr {$base - $shift + $offset}]]} {
        set on_track 0
        break
      }
    }
    if {$on_track} {
      return [expr {($base - $shift) / double($dbu)}]
    }
  }
  error "on_track_y: no position within 1 um below $y puts every pin of [$master getName] on a track"
}
