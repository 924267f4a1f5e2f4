yosys -import
source $::env(FLOW_DIR)/kit.tcl

set level $::env(LEVEL)
set out $::env(LEVEL_DIR)
set reports $out/reports
file mkdir $reports

# KIT CELLS AND MACROS
set libs [kit_libs SS]
foreach lib [concat $libs [macro_libs]] {
  read_liberty -lib -ignore_miss_func $lib
}

# ELABORATION
# Packages go first. A level below the current one is a black box with the
# ports of its RTL.
set sources {}
foreach dir $::env(RTL_DIRS) {
  lappend sources {*}[lsort [glob -nocomplain $dir/*_pkg.sv]]
}
foreach dir $::env(RTL_DIRS) {
  foreach file [lsort [glob -nocomplain $dir/*.sv]] {
    if {[lsearch -exact $sources $file] < 0} {
      lappend sources $file
    }
  }
}
set slang_args [list -D SYNTHESIS --top $level]
foreach module $::env(BLACK_BOXES) {
  lappend slang_args --blackboxed-module $module
}
if {$::env(CQ_DEPTH) ne ""} {
  lappend slang_args -G CQ_DEPTH=$::env(CQ_DEPTH)
}
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Assertions and prints serve simulation only.
chformal -remove
delete {t:$print}

# GENERIC SYNTHESIS
# Carry chains map to a Kogge-Stone lookahead, since the ripple default is
# too slow behind a register file's read.
set lookahead $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -flatten -top $level -run :fine
synth -top $level -run fine:check -extra-map $lookahead
opt_clean -purge

# Cells are named after the register or wire that they drive, so register
# names survive into the netlist for equivalence and scan.
yosys rename -wire

# MAPPING
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set seq_lib [lsearch -inline -glob $libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib {*}$dont_use
opt -purge

set abc_libs {}
foreach lib $libs {
  lappend abc_libs -liberty $lib
}
abc {*}$abc_libs {*}$dont_use -D $::env(SYNTH_ABC_PERIOD_PS)
setundef -zero
opt_clean -purge

splitnets
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# A black box keeps its parameters on the instance, which the netlist reader
# of OpenROAD does not take. The level below has them as its own defaults.
foreach module $::env(BLACK_BOXES) {
  tee -q -o $out/black_box.il dump t:$module
  set unset {}
  set dump [open $out/black_box.il]
  foreach line [split [read $dump] \n] {
    if {[regexp {^\s*parameter\s+\\(\S+)} $line -> name] && [lsearch $unset $name] < 0} {
      lappend unset -unset $name
    }
  }
  close $dump
  file delete $out/black_box.il
  if {[llength $unset] > 0} {
    setparam {*}$unset t:$module
  }
}

# REPORTS AND NETLIST
set stat_libs $abc_libs
foreach lib [macro_libs] {
  lappend stat_libs -liberty $lib
}
tee -o $reports/synth_stat.rpt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
