# Top: shift balance of the trees on the global routes, then the stage's figures
source [file join [file dirname [info script]] top_shift_balance.tcl]
source [file join [file dirname [info script]] route_report.tcl]
