# Top: timing repair on the built tree, with the top's hold cells
source [file join [file dirname [info script]] top_hold_cells.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
