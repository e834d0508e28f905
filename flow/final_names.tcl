# Net names apart from instance names

# A Verilog netlist cannot hold a wire and an instance of one name, so a net that shares its name
# with an instance takes the suffix _net before the final netlist is written.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { [$block findInst $name] ne "NULL" } {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 960 "final names: $renamed nets renamed apart from instances"
