# Usage: CHECK_DB=build/gue_lane/4_place.odb openroad -no_init -no_splash -exit scripts/check_vt_mix.tcl

set slvt_limit 0.35

if {![info exists ::env(CHECK_DB)]} {
  puts "vt-mix: FAIL, CHECK_DB is not set"
  exit 1
}
if {[catch {read_db $::env(CHECK_DB)} message]} {
  puts "vt-mix: FAIL, cannot read $::env(CHECK_DB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "vt-mix: FAIL, $::env(CHECK_DB) holds no block"
  exit 1
}

# COUNT BY FLAVOUR
# Macros and lane blocks are counted at their own level, and taps, fill and
# decap cells carry no logic.
array set count {L 0 R 0 SL 0 macro 0 physical 0}
set unclassified {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if {[string match BLOCK* $type]} {
    incr count(macro)
  } elseif {$type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr count(physical)
  } elseif {[string match CORE* $type] && [regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    incr count($flavour)
  } else {
    lappend unclassified "$name ($type)"
  }
}

# REPORT
set cells [expr {$count(L) + $count(R) + $count(SL)}]
puts "vt-mix [$block getName] from $::env(CHECK_DB)"
puts [format "%-6s %8s %7s" flavour cells share]
foreach {flavour label} {L LVT R RVT SL SLVT} {
  set share [expr {$cells > 0 ? 100.0 * $count($flavour) / $cells : 0.0}]
  puts [format "%-6s %8d %6.1f%%" $label $count($flavour) $share]
}
puts [format "%-6s %8d" total $cells]
puts "not counted: $count(macro) macros and blocks, $count(physical) tap, fill and decap cells"

set failed 0
if {[llength $unclassified] > 0} {
  set masters [lsort -unique $unclassified]
  puts "vt-mix: FAIL, no flavour for [llength $unclassified] instances of [join [lrange $masters 0 9] {, }]"
  set failed 1
}
if {$cells == 0} {
  puts "vt-mix: FAIL, no standard cells in $::env(CHECK_DB)"
  exit 1
}
set slvt_share [expr {double($count(SL)) / $cells}]
if {$slvt_share > $slvt_limit} {
  puts [format "vt-mix: FAIL, SLVT is %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
  set failed 1
}
if {$failed} {
  exit 1
}
puts [format "vt-mix: PASS, SLVT is %.1f%% of cells, limit %.0f%%" [expr {100 * $slvt_share}] [expr {100 * $slvt_limit}]]
