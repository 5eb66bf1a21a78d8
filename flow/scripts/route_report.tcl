# Figures at global route, on the routes' parasitics
set ::lane_stage 5_1_grt
source [file join [file dirname [info script]] lane_summary.tcl]
