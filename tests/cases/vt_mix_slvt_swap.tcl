# Usage: CHECK_DB=IN.odb DAMAGED_DB=OUT.odb SL_LEF=asap7sc7p5t_28_SL_1x_220121a.lef openroad -no_init -no_splash -exit tests/cases/vt_mix_slvt_swap.tcl
# Moves four of every five LVT and RVT instances to their SLVT twins, and adds
# one instance of a core master whose name has no flavour.

read_db $::env(CHECK_DB)
read_lef -library $::env(SL_LEF)
set db [ord::get_db]
set block [ord::get_db_block]

# SLVT SWAP
set index 0
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  incr index
  if {$index % 5 == 0} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    error "no SLVT twin of $name"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "swapped $swapped of $index instances to SLVT"

# MASTER WITHOUT FLAVOUR
set library [lindex [$db getLibs] 0]
set master [odb::dbMaster_create $library SPARE_GATE]
$master setType CORE
$master setWidth 216
$master setHeight 1080
$master setFrozen
odb::dbInst_create $block $master spare_gate

write_db $::env(DAMAGED_DB)
