# Global routing settings after the tree

# Leave every signal layer at its full capacity
# The router already takes out the tracks that the grid straps, the via stacks, the macros and the
# keep-out close, to within a point of a count of blocked tracks, so a reserve would count them twice.
set_global_routing_layer_adjustment Metal2-Metal5 0

# Signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read both modes for the repair behind the route
# The placed wires are timed first, so that the port budgets find the mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] shift_mode.tcl]
