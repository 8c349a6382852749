source [file join [file dirname [info script]] wire_rc.tcl]

# GLOBAL ROUTE CAPACITY
# Every wire from the logic south and north of the keep-out turns round its
# east corners. With reserves of 0.65 on Metal2 and 0.5 on Metal3, 242 gcell
# edges there overflowed, all with free tracks, so the reserves are lower.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4-$::env(MAX_ROUTING_LAYER) 0.1
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
