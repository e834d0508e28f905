# Global routing capacity

# Keep the reserve small: the routability-driven placer reads it and swells cells by it
set_global_routing_layer_adjustment Metal2-Metal5 0.05

# Signals on Metal2 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
