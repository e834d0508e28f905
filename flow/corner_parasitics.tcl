# Parasitics of one corner

read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] rcx_extraction.tcl]

# Count the metal fill unless asked to leave it out
# The hand-off files count the fill. The sign-off's extraction leaves it out, and the comparison with
# its timing needs both readings.
set count_fill 1
if { [info exists ::env(LEAVE_OUT_FILL)] && $::env(LEAVE_OUT_FILL) } {
  set count_fill 0
}

# Extract with the sign-off's extractor and take this corner's file
# The typical corner is extracted, and the other corners scale its capacitance as the sign-off does.
set corner $::env(CORNER)
if { $corner ne "typ" && ![dict exists $corner_capacitance $corner] } {
  error "corner parasitics: no capacitance factor for corner $corner"
}
set prefix [file rootname $::env(VIEW_FILE)].rcx
extract_with_openroad $prefix [list $corner] $count_fill
file rename -force ${prefix}_$corner.spef $::env(VIEW_FILE)
file delete ${prefix}_typ.spef
puts "corner parasitics: wrote $::env(VIEW_FILE), fill counted $count_fill"
