source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/checks.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)

read_kit_views SS $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
read_db $out/2_floorplan.odb

# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails and M5/M6 straps as in the lane serve the band and the channels. An
# M8/M9 mesh over the whole die takes the supply from the bumps on M9, at a
# pitch that puts two or three straps of each rail under a 16 um bump. The
# M7 straps carry it down and fill the free two thirds of every reservation
# period, 0.49 um clear of the reserved stripes on either side. The lanes
# take 145 mW through their M6 pins, and with a pair every fourth period the
# drop at those pins was 2.6% even with every layer above M6 ideal. The
# top's own routing had used M7 for only 8 mm of wire.
set period $::env(TOP_M7_RESERVED_PERIOD_UM)
set reserved $::env(TOP_M7_RESERVED_WIDTH_UM)
set m7_width 0.544
set m7_spacing [expr {$period - $reserved - 2 * $m7_width - 2 * 0.49}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc m7_offset {origin pitch} {
  upvar reserved reserved
  set offset [expr {fmod($reserved + 0.49 - $origin, $pitch)}]
  return [expr {$offset < 0 ? $offset + $pitch : $offset}]
}
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $period \
  -offset [m7_offset $core_x $period]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.6 -pitch 8.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# LANES
# The lanes' M6 supply pins take vias up to M7 straps that cross them, on the
# same absolute positions as the core straps, so one grid for each lane.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "gue_lane"} {
    continue
  }
  set name [$inst getName]
  set lane_x [expr {[[$inst getBBox] xMin] / double($dbu)}]
  define_pdn_grid -name $name -macro -instances $name -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $name -layer M7 -width $m7_width -spacing $m7_spacing -pitch $period \
    -offset [m7_offset $lane_x $period]
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

# BAND MACROS
# The retire bitmap banks draw 6 mW each through their M4 pins. M5 and M6
# straps at half the core pitch over them took the drop at their pins from
# 2.6% to 1.8%. The spill RAMs keep the core pitch, since M6 over them
# carries most of the band's horizontal nets.
define_pdn_grid -name bitmap -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bitmap -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid bitmap -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513
add_pdn_connect -grid bitmap -layers {M4 M5}
add_pdn_connect -grid bitmap -layers {M5 M6}
add_pdn_connect -grid bitmap -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name spill -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid spill -layers {M4 M5}

pdngen

check_supplies
write_db $out/3_pdn.odb
