# Damages a copy of a lane database so that scripts/check_targets.tcl must
# fail its keepouts and pins items, and its chains item once the chains are
# stitched: the east vertex bank moves west to 3 um from its neighbour, into
# the pin channel between them, upd_valid moves to the north edge, and chain 3
# is cut after its first flop.
# Usage: CHECK_DB=IN.odb DAMAGED_DB=OUT.odb openroad -no_init -no_splash -exit tests/cases/check_targets_damage.tcl

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# MACRO INTO ITS NEIGHBOUR'S CHANNEL
set bank [$block findInst {g_bank\[3\].u_bank.u_mem}]
set neighbour [$block findInst {g_bank\[2\].u_bank.u_mem}]
if {$bank eq "NULL" || $neighbour eq "NULL"} {
  error "no banks 2 and 3 in $::env(CHECK_DB)"
}
$bank setPlacementStatus PLACED
$bank setLocation [expr {[[$neighbour getBBox] xMax] + 3 * $dbu}] [lindex [$bank getLocation] 1]

# PIN ON THE WRONG EDGE
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2 / double($dbu)}]
place_pin -pin_name upd_valid -layer M5 -location [list $x [expr {[$die yMax] / double($dbu)}]] -pin_size {0.024 0.2}

# CHAIN CUT
set first ""
foreach iterm [[[$block findBTerm {scan_in[3]}] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set first [$iterm getInst]
  }
}
if {$first ne ""} {
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
    }
  }
}

write_db $::env(DAMAGED_DB)
