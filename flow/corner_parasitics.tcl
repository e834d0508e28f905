# Parasitics of one corner

source [file join [file dirname [info script]] extraction.tcl]

# Take sign-off's capacitance factor of the corner
# The final report extracts once with the kit's rules and the LEF's via resistance, which is the
# typical corner as it stands.
set corner $::env(CORNER)
if { $corner eq "typ" } {
  set factor 1.0
} elseif { [dict exists $corner_capacitance $corner] } {
  set factor [dict get $corner_capacitance $corner]
} else {
  error "corner parasitics: no capacitance factor for corner $corner"
}

# Write the scaled copy
write_corner_spef $::env(SPEF_FILE) $factor $::env(VIEW_FILE)
puts "corner parasitics: wrote $::env(VIEW_FILE), capacitance x $factor"
