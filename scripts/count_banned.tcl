# Counts instances of the cells that the late kit update removes, in one
# level's database (CHECK_DB), against the list that eco/kit_update.py
# wrote (BANNED_LIST). Exits 1 on any such instance and on any input that
# cannot be read.
proc fail {message} {
  puts "banned-cells: FAIL, $message"
  exit 1
}

foreach name {CHECK_DB BANNED_LIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "cannot read [expr {[info exists ::env($name)] ? $::env($name) : $name}]"
  }
}
set list [open $::env(BANNED_LIST)]
set banned {}
foreach line [split [read $list] \n] {
  if {[string trim $line] ne ""} {
    dict set banned [string trim $line] 0
  }
}
close $list
if {[dict size $banned] == 0} {
  fail "$::env(BANNED_LIST) names no cell"
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$::env(CHECK_DB) holds no design"
}
set total 0
set examples {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $banned $master]} {
    dict incr banned $master
    incr total
    if {[llength $examples] < 5} {
      lappend examples "[$inst getName] ($master)"
    }
  }
}
set design [$block getName]
if {$total > 0} {
  fail "$design has $total banned instances, such as [join $examples {, }]"
}
puts "banned-cells: $design PASS, no instance of the [dict size $banned] banned cells among [llength [$block getInsts]] instances"
