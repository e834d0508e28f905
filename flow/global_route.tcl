# Global routing settings after the tree

# Leave every signal layer at its full capacity
# The router already takes out the tracks that the grid straps, the via stacks, the macros and the
# keep-out close, to within a point of a count of blocked tracks, so a reserve would count them twice.
set_global_routing_layer_adjustment Metal2-Metal5 0

# Repair slew and capacitance with room for the detailed route
# Nets that run round a macro come out of the detailed route up to half as long again as their global
# routes, and weak drivers then broke their slew and capacitance limits on the routed layout.
set ::env(SLEW_MARGIN) 40
set ::env(CAP_MARGIN) 40

# Signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read both modes for the repair behind the route
# The placed wires are timed first, so that the port budgets find the mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] shift_mode.tcl]
