# Timing view of one corner

# Read the corner's views, the routed layout and its parasitics
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(DESIGN_ODB)
read_sdc $::env(SDC_FILE)
read_spef $::env(SPEF_FILE)
set_propagated_clock [all_clocks]

# Count clock delays from the block's clock pins
set_clock_latency -source 0 [all_clocks]

# Write the model
write_timing_model -library_name vqm_$::env(CORNER) $::env(VIEW_FILE)
puts "timing view: wrote $::env(VIEW_FILE)"
