# Top: the core reset nets, then the global placement's outputs
source [file join [file dirname [info script]] top_reset_nets.tcl]
source [file join [file dirname [info script]] .. .. tools top_reset_layers.tcl]
source [file join [file dirname [info script]] write_global_place.tcl]
