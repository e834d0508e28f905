# Constraints of one mode on the routed layout

# Read every corner's views and parasitics
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  set name [string toupper $corner]
  foreach lib $::env(${name}_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(DESIGN_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env([string toupper $corner]_SPEF)
}

# Read the mode behind the built tree
# Each port budget then counts from the clock pin of the register nearest the mean arrival at
# every corner, and the written file names that pin, so it reads without the sign-off command's
# own Tcl.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them
write_sdc $::env(VIEW_FILE)
if { [catch {exec grep -c "reference_pin" $::env(VIEW_FILE)} count] || $count == 0 } {
  error "mode constraints: no port delay in $::env(VIEW_FILE) counts from a register's clock pin"
}
puts "mode constraints: wrote $::env(VIEW_FILE), $count delays from a register's clock pin"
