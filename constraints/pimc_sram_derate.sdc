# Derate on the SRAM macro, which has a typical view only

# The kit ships fakeram_256x128 at one corner, so its delays get twice the cells' derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]
