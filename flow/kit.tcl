# Liberty files of one corner (SS, TT or FF). Sequential cells come in LVT
# only, so neither synthesis nor repair can pick an RVT flop or clock gate.
proc kit_libs {corner} {
  set dir $::env(KIT_DIR)
  set libs {}
  foreach vt $::env(VT_LIST) {
    foreach family {AO INVBUF OA SIMPLE} {
      lappend libs {*}[glob $dir/asap7sc7p5t_${family}_${vt}VT_${corner}_nldm_*.lib]
    }
  }
  lappend libs {*}[glob $dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_*.lib]
  return $libs
}

proc macro_libs {} {
  set libs {}
  foreach name $::env(MACRO_NAMES) {
    lappend libs $::env(LIB_DIR)/$name.lib
  }
  return $libs
}

proc macro_lefs {} {
  set lefs {}
  foreach name $::env(MACRO_NAMES) {
    lappend lefs $::env(PLATFORM_DIR)/lef/$name.lef
  }
  return $lefs
}

# OpenROAD: physical views, then Liberty for each corner named. The kit's
# SIMPLE libraries carry timing groups on output pins (STA-1212), which are
# harmless and silenced.
proc read_kit_views {corners {extra_lefs {}} {extra_libs {}}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) [macro_lefs] $extra_lefs] {
    read_lef $lef
  }
  suppress_message STA 1212
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set flags [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat [kit_libs $corner] [macro_libs] [lmap view $extra_libs {format $view $corner}]] {
      read_liberty {*}$flags $lib
    }
  }
}
