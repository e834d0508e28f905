# Constraints of one mode at one corner

# Read the corner's views, the routed layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_spef $::env(SPEF_FILE)
source [file join [file dirname [info script]] timing_settings.tcl]

# Read the mode behind the built tree
# Each port budget counts from the register nearest the mean clock arrival at this corner alone, and
# each output budget from that register's arrival on the data's side, as the sign-off counts them.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
time_outputs_like_signoff

# Write the constraints as the timer holds them
# The output delays are plain numbers that hold for this corner and this clock tree only.
write_sdc $::env(VIEW_FILE)
puts "corner constraints: wrote $::env(VIEW_FILE)"
