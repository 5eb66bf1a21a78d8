# Top: clock tree set-up, with the register file's padding for the tree's legalization
source [file join [file dirname [info script]] cts_prepare.tcl]
source [file join [file dirname [info script]] top_register_padding.tcl]
