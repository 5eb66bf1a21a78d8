# pimc_ref in mode func (ps, fF)

# Core clock
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Test controls
# Functional mode holds the scan muxes on D and the clock gates on their enables. The
# layout flow may read this file with pimc_test_free set, so that shift paths are repaired too.
if {![info exists ::pimc_test_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

source [file join [file dirname [info script]] pimc_common.sdc]
source [file join [file dirname [info script]] pimc_sram_derate.sdc]

# Port budgets
# Every port is registered next to its pin, and the top puts its own register on the
# other side. The top's flop, the channel and the skew between the levels take 600 ps,
# so the partition keeps 370 ps from pin to flop or from flop to pin.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min -10 $inputs
set_output_delay {*}$outside -max 600 $outputs
set_output_delay {*}$outside -min -30 $outputs
