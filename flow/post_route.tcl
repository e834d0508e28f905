# Timing repair on the routed layout

# Keep the routed layout as the router left it
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Extract with the LEF's via resistance and the slow corner's capacitance
# The repair extracts one set of parasitics for both corners and times the functional mode alone.
# The slow corner's is taken, since setup misses there. Hold at the fast corner then reads within
# 0.06 ns of sign-off either way, and the ECO stage behind the route times hold in both modes at
# each corner's own capacitance.
source [file join [file dirname [info script]] extraction.tcl]
set_lef_via_resistance $::env(TECH_LEF)
set slow_rules $::env(OBJECTS_DIR)/rcx_slow.rules
write_scaled_rules $::env(RCX_RULES) [dict get $corner_capacitance slow] $slow_rules

# Repair setup, hold, slew and capacitance on extracted wires, routing each round
# The hold margin of 0.1 ns is the one kept at the clock tree, since hold into the SRAMs is tight.
repair_routed_timing -hold_margin 0.1 -extract_args "-ext_model_file $slow_rules"
