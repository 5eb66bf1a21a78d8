# Top: timing repair on the built tree, with the top's hold cells
source [file join [file dirname [info script]] top_hold_cells.tcl]

# The meter's gated trees
# Tree buffers join no region, so those of the meter's sixteen gated clocks stood outside its
# fence, and their wide wires crossed its north edge in one column (run top-09). Each buffer
# that clocks only the meter joins it, and the detailed placement below takes it inside.
source [file join [file dirname [info script]] region_cells.tcl]
absorb_cone [[ord::get_db_block] findGroup meter] {^clk}

# The tree's repair pads only the ends that miss the margin, as the global route's does. By
# default it padded ends that met it too, and after the register file's padding had moved the
# tree's leaves it put 4,785 buffers in against 2,488, most of them on back-to-back scan links
# and on the partitions' outputs into the strip, where global routing then overflowed (run
# top-11).
source [file join [file dirname [info script]] ../../tools/hold_repair.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
