# Before the final report

# Extract with the LEF's via resistance
# The hand-off SPEF comes from the final report's extraction, which would otherwise take the
# platform's via resistance of a tenth of the LEF's, as sign-off does not.
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance $::env(TECH_LEF)

# Rename nets apart from instances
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
