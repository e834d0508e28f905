# Global routing settings after the tree

# Reserve tracks for detailed routing on the crowded lower layers
# These figures stay out of the placement, whose routability model would swell every cell by them.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read both modes for the repair behind the route
# The placed wires are timed first, so that the port budgets find the mean clock arrival.
set ::clock_tree_built 1
estimate_parasitics -placement
source [file join [file dirname [info script]] shift_mode.tcl]
