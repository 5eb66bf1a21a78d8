# Top: the core clock's root and reset nets, then the global placement's outputs
source [file join [file dirname [info script]] place_top_clock_root.tcl]
source [file join [file dirname [info script]] top_reset_nets.tcl]
source [file join [file dirname [info script]] .. .. tools top_reset_layers.tcl]
source [file join [file dirname [info script]] write_global_place.tcl]
