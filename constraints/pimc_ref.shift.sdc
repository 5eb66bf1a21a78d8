# pimc_ref in mode shift (ps, fF)

# Test clock
create_clock -name test_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Test controls
# Shift holds every scan mux on SI and every clock gate open. The functional D paths
# are then untimed. What remains is each chain from flop to flop, the scan ports and
# the SRAM pins, which still capture on test_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pimc_common.sdc]
source [file join [file dirname [info script]] pimc_sram_derate.sdc]

# Port budgets
# The tester drives and samples every port on test_clk. The top takes 4 ns of the
# period, and the hold margins are those of mode func, since the shift clock runs
# through the same tree.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival test_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min -10 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min -30 $outputs
