# pimc_top in mode shift (ps, fF)

# Test clock
create_clock -name test_clk -period 10000 [get_ports test_clk]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 10 [get_clocks test_clk]

# Reference and APB clocks
# Both still run in shift, but the test muxes take their registers onto test_clk. ref_clk
# reaches only the PLL's reference pin, and pclk reaches no register.
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 300 [get_clocks ref_clk]
set_clock_uncertainty -hold 10 [get_clocks ref_clk]
create_clock -name apb_clk -period 8000 [get_ports pclk]
set_clock_uncertainty -setup 240 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# Synthesis builds each test mux as an OA222 gate with a consensus term (test_clk or the
# functional clock), through which the timer still carries pclk to the APB registers,
# although the gate's output follows test_clk alone in shift. The two clocks are
# exclusive behind that mux.
set_clock_groups -logically_exclusive -group [get_clocks apb_clk] -group [get_clocks test_clk]

# Test controls
# Shift puts test_clk on every clock root, blocks the resets, holds every scan mux on SI
# and every clock gate open. The functional D paths are then untimed. What remains is
# each chain from flop to flop, the scan ports and the pins of the partitions and of
# the PLL, which the shifting flops still drive.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] pimc_common.sdc]
source /opt/signoff/sdc.tcl

# Port budgets
# The tester drives scan_in and samples every signal output on test_clk, with 4 ns of
# the period outside.
set test [at_mean_arrival test_clk]
set inputs [get_ports {scan_in[*]}]
set outputs [get_ports {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*]
  ul_out_prb[*] core_clk_out apb_prdata[*] apb_pready apb_pslverr scan_out[*]}]
set_input_delay {*}$test -max 4000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 4000 $outputs
set_output_delay {*}$test -min 0 $outputs
# core_clk_out forwards test_clk to the neighbors, which clock the south-edge buses on it
# as in func, so its rising edge keeps the window of func rather than the tester's hold:
# it may come up to 60 - 10 = 50 ps before the mean.
set_output_delay {*}$test -min 60 [get_ports core_clk_out]

# PLL configuration
# The PLL is bypassed in shift, and its configuration pins follow the shifting flops on
# test_clk while the PLL samples them on ref_clk. Nothing reads the result, but the path
# keeps a bound of one test period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks ref_clk]

# Reference and APB clocks in shift
# ref_clk and pclk reach the reference and APB registers through the consensus terms of
# their test muxes as well, so the timer also sees a crossing between the two, on paths
# whose real launch and capture are on test_clk and are timed there. The crossing keeps
# the bound of one test period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks ref_clk] -to [get_clocks apb_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks ref_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks ref_clk]

# D paths between the trees
# In func the APB, reference and core registers sit on asynchronous clocks, and the D
# paths between their trees are bounded crossings. In shift scan_en holds every scan flop
# on SI, and the flop's function (D taken only while SE is 0) leaves these D pins
# uncaptured, but the timer ignores the condition on the cells' D checks and compares two
# trees that share no buffer. The chain links between the trees go through SI and stay
# timed.
set apb_cells {}
set ref_cells {}
set core_cells {}
set tree [dict create]
foreach cell [all_registers -clock [get_clocks apb_clk]] { dict set tree [get_full_name $cell] apb }
foreach cell [all_registers -clock [get_clocks ref_clk]] { dict set tree [get_full_name $cell] ref }
set d_pins [dict create apb {} ref {} core {}]
foreach cell [all_registers -edge_triggered] {
  set name [get_full_name $cell]
  set side [expr {[dict exists $tree $name] ? [dict get $tree $name] : "core"}]
  lappend ${side}_cells $cell
  if {[string match SDF* [get_property $cell ref_name]]} {
    dict lappend d_pins $side [get_pins -of_objects $cell -filter "lib_pin_name == D"]
  }
}
# A netlist before the scan swap has no scan flops, and so none of these D checks.
if {[llength [dict get $d_pins apb]]} {
  # Into the APB tree's D pins
  set_false_path -hold -from [concat $core_cells $ref_cells] -to [dict get $d_pins apb]
}
if {[llength [dict get $d_pins ref]]} {
  # Into the reference tree's D pins
  set_false_path -hold -from [concat $core_cells $apb_cells] -to [dict get $d_pins ref]
}
if {[llength [dict get $d_pins core]]} {
  # Into the core tree's D pins
  set_false_path -hold -from [concat $apb_cells $ref_cells] -to [dict get $d_pins core]
}

# Functional inputs in shift
# The tester holds the functional inputs in shift, and the first flop behind each is a
# scan flop held on SI, so they are static inputs here with the bound of one test period.
set functional_inputs [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*]
  ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready
  apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set_max_delay 10000 -ignore_clock_latency -from $functional_inputs
set_false_path -hold -from $functional_inputs
