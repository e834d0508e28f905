# Placed netlist for the equivalence check

# Take the chain outputs off, which the RTL ties low, and write the netlist
read_db $::env(DESIGN_ODB)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if { [string match "scan_out*" [$bterm getName]] } {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(NETLIST_FILE)
puts "equivalence: wrote $::env(NETLIST_FILE)"
