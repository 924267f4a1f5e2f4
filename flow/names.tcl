# NET NAMES
# The scan enable tree and the top's clock buffers gave a net the name of
# the instance that drives it, which neither a Verilog netlist nor a SPEF
# reader can tell apart. Those nets take a suffix.
proc rename_instance_named_nets {} {
  set block [ord::get_db_block]
  set renamed 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
      set new_name ${name}_net
      if {[$block findNet $new_name] ne "NULL"} {
        error "rename_instance_named_nets: cannot rename net $name, $new_name exists"
      }
      $net rename $new_name
      incr renamed
    }
  }
  puts "names: $renamed nets renamed away from their instances' names"
}
