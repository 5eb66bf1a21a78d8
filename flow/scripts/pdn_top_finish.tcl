# Top: bump pads on the supply grid, then the floorplan's outputs
source [file join [file dirname [info script]] pdn_top_bumps.tcl]
source [file join [file dirname [info script]] write_floorplan.tcl]
