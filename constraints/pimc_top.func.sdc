# pimc_top in mode func (ps, fF)

# Core clock
# The core clock starts at the PLL's output pin, since the PLL is a black box with no arc from ref_clk.
create_clock -name core_clk -period 1000 [get_pins u_pll/clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Reference and APB clocks
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
create_clock -name apb_clk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 240 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Test controls
# Functional mode holds the clock muxes on their functional clocks, the scan muxes on D
# and the clock gates on their enables. The layout flow may read this file with
# pimc_test_free set, so that shift paths are repaired too.
if {![info exists ::pimc_test_free]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} else {
  # With scan_en free, its scan enable pins would be unconstrained. The tester changes it on
  # test_clk with 4 ns of the 10 ns period outside, so it must reach every pin within the
  # remaining 6 ns less the 300 ps of uncertainty. Hold is not checked, because it never
  # changes near a capture edge.
  set_max_delay 5700 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}
# The tester holds test_clk low in func, so no register sees two clocks behind a test mux.
set_case_analysis 0 [get_ports test_clk]

source [file join [file dirname [info script]] pimc_common.sdc]
source /opt/signoff/sdc.tcl

# Basis and uplink interfaces
set core [at_mean_arrival core_clk]
set basis_inputs [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*]}]
set_input_delay {*}$core -max 550 $basis_inputs
set_input_delay {*}$core -min 0 $basis_inputs
set_output_delay {*}$core -max 550 [get_ports basis_in_ready]
set_output_delay {*}$core -min 0 [get_ports basis_in_ready]

set ul_in_inputs [get_ports {ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*]}]
set_input_delay {*}$core -max 400 $ul_in_inputs
set_input_delay {*}$core -min 0 $ul_in_inputs
set_output_delay {*}$core -max 400 [get_ports ul_in_ready]
set_output_delay {*}$core -min 0 [get_ports ul_in_ready]

set ul_out_outputs [get_ports {ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]}]
set_output_delay {*}$core -max 450 $ul_out_outputs
set_output_delay {*}$core -min 0 $ul_out_outputs
set_input_delay {*}$core -max 450 [get_ports ul_out_ready]
set_input_delay {*}$core -min 0 [get_ports ul_out_ready]

# Forwarded core clock
# The neighbors time their buses from core_clk_out, while our budgets count from the
# mean clock arrival at our registers, so the two rising edges must coincide. We time
# the port as data against that mean and hold its rising edge within 50 ps either side,
# the spread that the port registers themselves may have. Against the next edge that is
# -max 920 (1000 - 50 - 30 of uncertainty), and against the same edge -min 60 (50 + 10).
set_output_delay {*}$core -max 920 [get_ports core_clk_out]
set_output_delay {*}$core -min 60 [get_ports core_clk_out]
# The neighbors use only the rising edge, so the falling one carries no timing.
set_false_path -fall_to [get_ports core_clk_out]
# Before the tree is built the registers' clock is ideal while this path has real gates,
# so synthesis and placement would chase a window that means nothing yet.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set_false_path -to [get_ports core_clk_out]
}

# APB interface
set apb [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 3200 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 3600 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs
# In shift the tester samples these outputs against the mean of test_clk. The shift delay
# lines (flow/scripts/top_shift_balance.tcl) leave the APB tree about 240 ps before the
# core tree's mean at SS after extraction (run top-13), and flat timing on the sign-off's
# parasitics, with the derates, asks apb_prdata for about 220 ps more hold at FF in shift
# than func does. The flow times func alone, so while it repairs it asks these outputs for
# 250 ps of extra hold. With 150 ps they missed shift hold at FF by 24 ps in flat timing.
if {[info exists ::pimc_test_free]} {
  set_output_delay {*}$apb -min -250 $apb_outputs
}

# Scan ports
# Scan data is sampled only in shift. In func the scan outputs show the last flop of a
# chain, whatever its clock, and the partitions' views still time their scan pins, so
# the scan ports get the bound of an asynchronous port rather than a budget.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {scan_in[*]}]
if {![info exists ::pimc_test_free]} {
  # No hold in func, where scan_en holds every scan mux on D
  set_false_path -hold -from [get_ports {scan_in[*]}]
} else {
  # In shift the first flop of a chain of the top's own takes scan_in against the mean
  # of test_clk and missed hold by 107 ps at SS. The flow times func alone, so while it
  # repairs it asks those scan inputs for 200 ps of delay, which shift's 10 ns period
  # and func's bound above both leave room for. The partitions' chains start behind
  # their own pin registers and need none.
  set_min_delay 200 -ignore_clock_latency -from [get_ports {scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
}
# Scan outputs show the last flop of a chain, with the same bound
set_max_delay 1000 -ignore_clock_latency -to [get_ports {scan_out[*]}]
if {![info exists ::pimc_test_free]} {
  # No hold in func, where the tester does not sample them
  set_false_path -hold -to [get_ports {scan_out[*]}]
} else {
  # As the scan inputs: shift samples a chain of the top that ends on the APB tree
  # against the mean of test_clk, 3 ps short at FF at sign-off
  set_min_delay 200 -ignore_clock_latency -to [get_ports {scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
}

# Asynchronous inputs
# The resets are asserted asynchronously and released through their synchronizers, and
# lock passes a two-flop synchronizer in each domain that reads it. One core period
# bounds the skew with which each reaches its synchronizers.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
set_max_delay 1000 -ignore_clock_latency -from [get_pins u_pll/lock]
set_false_path -hold -from [get_pins u_pll/lock]

# Clock-domain crossings
# Core, APB and reference clocks are asynchronous. Configuration crosses with a toggle
# handshake and stays stable until it is taken, and status crosses as handshaken
# snapshots, so each path needs a bound rather than a capture edge. One core period
# keeps every bit of a word within one cycle of the receiving clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
# Status snapshots and their handshake, core to APB
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
# PLL configuration and its toggle, APB to reference
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]
# Acknowledge of the PLL configuration, reference to APB
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]
