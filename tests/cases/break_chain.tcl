# Writes a copy of a database (CHECK_DB) in which the scan input of one
# flip-flop, the middle one in the database's order, is cut from its chain,
# to OUT_DB. The floorplan check's chain trace must fail on it.
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] == 0} {
  error "break_chain: no flop with a connected SI pin"
}
set victim [lindex $flops [expr {[llength $flops] / 2}]]
set si [$victim findITerm SI]
$si disconnect
$si connect [odb::dbNet_create $block break_chain_open]
puts "break_chain: [$victim getName]/SI cut from its chain"
write_db $::env(OUT_DB)
