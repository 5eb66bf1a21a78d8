# Top: global routing set-up, with the top's hold cells for the repair after it
source [file join [file dirname [info script]] top_hold_cells.tcl]
source [file join [file dirname [info script]] route_prepare.tcl]
