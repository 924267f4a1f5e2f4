source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/checks.tcl
source $::env(FLOW_DIR)/report.tcl
set_thread_count $::env(THREADS)
set out $::env(LEVEL_DIR)
set reports $out/reports
set level $::env(LEVEL)

# VIEWS AND CONSTRAINTS
if {$level eq "gue_top"} {
  read_kit_views {SS FF} $::env(LANE_DIR)/gue_lane.lef $::env(LANE_DIR)/gue_lane_%s.lib
  set top_layer [lindex [split $::env(TOP_ROUTING_LAYERS) -] 1]
  set clock_layer M5
} else {
  read_kit_views {SS FF}
  set top_layer [lindex [split $::env(LANE_ROUTING_LAYERS) -] 1]
  set clock_layer M5
}
read_db $out/3_pdn.odb
check_macros $::env(MACRO_CHANNEL_MIN_UM)
read_checked_sdc $::env(SDC_FILE)

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer $clock_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_dont_use $::env(DONT_USE)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# SCAN CHAINS
if {$level eq "gue_top"} {
  scan_stitch_top 8 $::env(SCAN_SYNC_FIRST) core_clk u_lane0 u_lane3
} else {
  scan_stitch 8 $::env(SCAN_SYNC_FIRST)
}
scan_enable_tree scan_en $::env(SCAN_ENABLE_BUFFER) $::env(SCAN_ENABLE_LEAF_LOADS)

# PORT BUFFERS
# An input that reaches anything but flip-flops and buffers gets a buffer of
# its own at the port (upd_valid also enables a clock gate). Clock ports are
# left to the tree. insert_buffer crashes when it has to make up the names.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![string match {*DFF*} [$master getName]] \
        && ![string match {SDF*} [$master getName]] && ![string match {BUF*} [$master getName]]} {
      set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer_$name \
        -net_name port_$name
      break
    }
  }
}

# At the top the reset-gated ready and valid outputs leave from logic, and
# each chain starts on an SI pin, so those ports get a buffer as well.
if {$level eq "gue_top"} {
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    if {[$bterm getIoType] eq "INPUT" && [string match scan_in* [$bterm getName]]} {
      insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer_$name \
        -net_name port_$name
      continue
    }
    if {[$bterm getIoType] ne "OUTPUT"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal] && ![$master isBlock] && ![string match {*DFF*} [$master getName]] \
          && ![string match {SDF*} [$master getName]] && ![string match {BUF*} [$master getName]]} {
        insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) -buffer_name port_buffer_$name \
          -net_name port_$name
        break
      }
    }
  }

  # One tie cell held the fabric flag's D and the spill RAMs' unused inputs
  # across the band (1.4 ns of slew), and one the reset cells' set and reset
  # pins. Each load gets its own.
  repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
  repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H
}

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# CHECKS
check_timing_setup
check_supplies

# REPORTS
estimate_parasitics -placement
report_level_timing $reports/place.rpt

write_db $out/4_place.odb
write_def $out/4_place.def

# CONGESTION
# A global route on the placed cells only judges the placement; the routed
# database is made later.
tee -file $reports/place_congestion.rpt [list global_route -allow_congestion -verbose \
  -congestion_report_file $reports/place_congestion_markers.rpt]
