# Repair of the routed database in one mode, on extracted parasitics
# The flow times func alone, with both corners in one session. Sign-off times each mode
# and corner alone, and a few ends came out a few ps short there (shift hold on scan
# links and ports, a slew on a long scan link). This stage repairs them in the mode that
# shows them, reroutes what changed and extracts again, before fill.
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(ECO_MODE)
set sdc_name eco_$mode.sdc
set sdc [open $::env(RESULTS_DIR)/$sdc_name w]
puts $sdc "set ::clock_tree_built 1"
puts $sdc "source [file normalize [file join [file dirname [info script]] .. constraints $::env(DESIGN_NAME).$mode.sdc]]"
close $sdc
file delete $::env(RESULTS_DIR)/eco_$mode.done

load_design 5_2_route.odb $sdc_name
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] .. flow scripts top_hold_cells.tcl]

# Port buffers
# Repair may take out the buffer of an input that drives one gate, and sign-off wants a
# buffer at every port that switches.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set bare ""
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set bare [$iterm getInst]
    }
  }
  if {$bare ne ""} {
    lassign [$bare getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets [$net getName]] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name port_buffer -net_name port_buffer]
    set_dont_touch $buffer
    utl::report "Port [$bterm getName] buffered again beside [$bare getName]"
  }
}
detailed_placement

# The forwarded clock's window is judged by sign-off alone. Hold repair cannot delay a
# clock that is the data, and with it left in, the repair spent its whole buffer limit.
set_false_path -hold -to [get_ports core_clk_out]

# Shift repairs hold alone, and func setup alone, since its hold met at sign-off while the
# flow's session of both corners reads the basis inputs' hold against another reference
define_process_corner -ext_model_index 0 X
if {$mode eq "func"} {
  repair_routed_timing -skip_hold -setup_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
} else {
  repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list -max_buffer_percent 2 -warn_on_max_buffer_count]
}
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set done [open $::env(RESULTS_DIR)/eco_$mode.done w]
close $done
