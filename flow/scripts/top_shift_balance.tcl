# Test-clock order of the APB and reference trees
# In shift every register runs on test_clk, entering each tree at its test mux. The APB
# and reference trees end several hundred ps before the core tree, so their registers lie
# outside the port registers' spread around the mean, and the top's chains, which pass from
# the core into the reference and then the APB registers, end on the APB tree. Their roots
# get a delay line behind the mux that brings them within 170 and 220 ps of the core
# tree's mean on global routes, so that the chain links still run from a later tree into
# an earlier one. After extraction the reference and APB trees came 201 and 236 ps before
# the core tree's mean at SS on run top-13's layout. In func both clocks are asynchronous to the core clock and their ports count
# from their own mean, so the delay costs nothing there.
# The line is built of the tree's own buffers, so that it scales with the core tree from
# SS to FF. A line of HB4 delay cells, 2.5 times faster at FF than at SS, left the APB tree
# 430 ps before the core tree at FF, and the hold cells of the last chain's scan output
# then broke func's 1 ns bound on the same wire by 1.45 ns.
# The means are taken in shift, because the core tree's test clock crosses the die to the
# core clock's mux beside the PLL.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
set lead_ps [dict create ref_clk 170.0 apb_clk 220.0]

# Register clock pins of each functional clock, then their mean arrival in shift, where
# test_clk reaches the core tree through the core clock's mux beside the PLL, across the die
# from its port, and the APB and reference trees through their own muxes
set ::domain_pins [dict create]
foreach clock {core_clk ref_clk apb_clk} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} {
    utl::error FLW 960 "No registers on $clock to balance"
  }
  dict set ::domain_pins $clock $pins
}
proc shift_balance_mean {clock} {
  set sum 0.0
  set count 0
  foreach pin [dict get $::domain_pins $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 962 "No test_clk arrival at the registers of $clock"
  }
  return [expr {$sum / $count}]
}

# The test mux of a clock: the gate that test_clk and the clock's tree meet at
set test_loads {}
set pending [list [[$block findBTerm test_clk] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    } elseif {$inst ni $test_loads} {
      lappend test_loads $inst
    }
  }
}

set delay_cell BUFx4_ASAP7_75t_SL
set muxes [dict create]
foreach clock {ref_clk apb_clk} {
  set mux ""
  foreach inst $test_loads {
    set out [get_pins [$inst getName]/Y]
    if {[llength $out] && [lsearch -exact [lmap item [get_property $out clocks] {get_full_name $item}] $clock] >= 0} {
      set mux $inst
    }
  }
  if {$mux eq ""} {
    utl::error FLW 961 "No test mux found for $clock"
  }
  dict set muxes $clock $mux
}

# The flow's constraints are func's, which hold test_clk low: a clock of its own stands in
unset_case_analysis [get_ports test_clk]
create_clock -name shift_balance -period 10000 [get_ports test_clk]
set_propagated_clock [get_clocks shift_balance]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set core_mean [shift_balance_mean core_clk]
foreach clock {ref_clk apb_clk} {
  set mux [dict get $muxes $clock]
  lassign [$mux getLocation] mux_x mux_y
  set location [list [expr {double($mux_x) / $dbu}] [expr {double($mux_y) / $dbu}]]
  set added 0
  set mean [shift_balance_mean $clock]
  while {$core_mean - [dict get $lead_ps $clock] - $mean > 0.0 && $added < 80} {
    set root [[$mux findITerm Y] getNet]
    set cell [insert_buffer -buffer_cell $delay_cell -net [get_nets [$root getName]] \
      -location $location -buffer_name shift_balance -net_name shift_balance]
    set_dont_touch $cell
    incr added
    detailed_placement
    global_route -start_incremental
    global_route -end_incremental
    estimate_parasitics -global_routing
    set mean [shift_balance_mean $clock]
  }
  utl::report [format "Shift order %s: %d delay cells, mean arrival %.1f ps against the core tree's %.1f ps" \
    $clock $added $mean $core_mean]
}
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_ports scan_en]
delete_clock [get_clocks shift_balance]
set_case_analysis 0 [get_ports test_clk]

# The later APB tree moves the APB ports' hold, so the repair of the stage runs again
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
