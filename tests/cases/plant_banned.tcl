# Writes a copy of a database (CHECK_DB) with one inverter turned into the
# banned INVx1_ASAP7_75t_SL, to OUT_DB. The banned-cell count must fail on it.
read_db $::env(CHECK_DB)
read_lef -library $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
set block [ord::get_db_block]
set master [[ord::get_db] findMaster INVx1_ASAP7_75t_SL]
if {$master eq "NULL"} {
  error "plant_banned: no INVx1_ASAP7_75t_SL in the kit's SLVT LEF"
}
foreach inst [$block getInsts] {
  if {[string match INVx1_ASAP7_75t_* [[$inst getMaster] getName]]} {
    $inst swapMaster $master
    puts "plant_banned: [$inst getName] is now INVx1_ASAP7_75t_SL"
    break
  }
}
write_db $::env(OUT_DB)
