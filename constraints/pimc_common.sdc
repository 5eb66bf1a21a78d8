# Port environment and on-chip variation, read by every level and mode (ps, fF)

# Port drivers and loads
# A partition's timing views are written with pimc_no_drivers set, because the view
# writer would count the clock port's driver into every arc.
if {![info exists ::pimc_no_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates on cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
