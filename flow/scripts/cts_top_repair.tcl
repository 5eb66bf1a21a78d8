# Top: timing repair on the built tree, with the top's hold cells
source [file join [file dirname [info script]] top_hold_cells.tcl]

# The meter's gated trees
# Tree buffers join no region, so those of the meter's sixteen gated clocks stood outside its
# fence, and their wide wires crossed its north edge in one column (run top-09). Each buffer
# that clocks only the meter joins it, and the detailed placement below takes it inside.
source [file join [file dirname [info script]] region_cells.tcl]
absorb_cone [[ord::get_db_block] findGroup meter] {^clk}

source [file join [file dirname [info script]] cts_repair.tcl]
