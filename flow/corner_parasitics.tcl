# Parasitics of one corner

read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance $::env(TECH_LEF)

# Take sign-off's capacitance factor of the corner
# The kit's rules give the typical corner as they stand.
set corner $::env(CORNER)
if { $corner eq "typ" } {
  set factor 1.0
} elseif { [dict exists $corner_capacitance $corner] } {
  set factor [dict get $corner_capacitance $corner]
} else {
  error "corner parasitics: no capacitance factor for corner $corner"
}

# Extract with the rules scaled to the corner
set rules [file rootname $::env(VIEW_FILE)].rules
write_scaled_rules $::env(RCX_RULES) $factor $rules
extract_parasitics -ext_model_file $rules
write_spef $::env(VIEW_FILE)
file delete $rules
puts "corner parasitics: wrote $::env(VIEW_FILE), capacitance x $factor"
