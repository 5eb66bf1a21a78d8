# Top: global routing set-up, with the top's hold cells for the repair after it
source [file join [file dirname [info script]] top_hold_cells.tcl]
source [file join [file dirname [info script]] route_prepare.tcl]

# Share of each layer kept at the top
# With 15% kept, 44 to 81 gcell edges of the south strip and the meter's region were
# over the reduced capacity while none was short of real tracks, and detailed routing
# of those layouts ended with no violation. The top keeps 10%.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.10
