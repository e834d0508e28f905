# Layout targets of the routed design

# DESIGN_ODB names the routed database and OUTLINE_FILE the outline record of the floorplan.
set check_name "check routed"
read_db $::env(DESIGN_ODB)
source [file join [file dirname [info script]] layout_checks.tcl]

# Outline and keep-out, shape by shape
check_outline $::env(OUTLINE_FILE)
check_keepout

# Pins, macros and layers
check_pins
check_macros
check_layers

# Chains, then the spares on them and on the tree
check_scan
check_spares
check_spare_clocks

finish_checks
