# Timing repair on the routed layout

# Keep the routed layout as the router left it
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# Repair setup, hold, slew and capacitance on extracted wires, routing each round
# The hold margin of 0.1 ns is the one kept at the clock tree, since hold into the SRAMs is tight.
repair_routed_timing -hold_margin 0.1 -extract_args "-ext_model_file $::env(RCX_RULES)"
