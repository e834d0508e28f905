# Placed netlist for the scan shift simulation

read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]

# Rename each net that shares its name with an instance
# The simulator refuses a net and an instance of one name in one module.
set renamed 0
foreach net [$block getNets] {
  if { [$block findInst [$net getName]] ne "NULL" } {
    $net rename "[$net getName]_net"
    incr renamed
  }
}
puts "scan netlist: $renamed nets renamed"

# Write the netlist, chains included
write_verilog $::env(NETLIST_FILE)
puts "scan netlist: wrote $::env(NETLIST_FILE)"
