# Timing of one corner and mode of the routed layout

# Read the corner's views, the routed layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF_FILE)
source [file join [file dirname [info script]] timing_settings.tcl]

# Take the ports' driving cell from this corner's library
# The hand-off constraints name the slow library, which only the slow session reads.
set library [get_name [lindex [get_libs sg13g2_stdcell*] 0]]
set handle [open $::env(SDC_FILE)]
set constraints [regsub -all {sg13g2_stdcell_[A-Za-z0-9_]+} [read $handle] $library]
close $handle
set corner_sdc [file rootname $::env(REPORT_FILE)].sdc
set handle [open $corner_sdc w]
puts $handle $constraints
close $handle

# Read the mode behind the built tree
# The hand-off constraints count each port budget from the register that they name. The project's
# constraints count it from the register nearest the mean clock arrival at this corner alone, as the
# sign-off does.
set ::clock_tree_built 1
read_sdc $corner_sdc
set_propagated_clock [all_clocks]
time_outputs_like_signoff

# Read the parasitics again
# A net whose reduced model was made while the constraints asked for arrivals keeps it until then.
read_spef $::env(SPEF_FILE)

# Name the group of a path by its ends
source [file join [file dirname [info script]] path_group_rule.tcl]
