# Power grid

# Supply nets: cells on VDD and VSS, macros on VDD!, VDDARRAY! and VSS!
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 across, TopMetal1 up and down as the block's supply pins
# Metal5 straps lie between two rails, at a whole number of rows, so that they never cover the
# via stack of a rail of the other supply.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 1.6 -pitch 52.92 -offset 1.89
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 30.24 -offset 7.56
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: Metal5 across the macros' Metal4 supply pins
# VDD! covers only the 39 um at a macro's pin edge, so the straps repeat every 20 um to cross it.
define_pdn_grid -name macros -macro -cells {RM_IHPSG13_.*} -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid macros -layer Metal5 -width 1.8 -pitch 20.16 -offset 4.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}
