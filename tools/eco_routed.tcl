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
set empty [open $::env(RESULTS_DIR)/eco_empty.sdc w]
close $empty
file delete $::env(RESULTS_DIR)/eco_$mode.done

# The constraints are read only once the wires are extracted, because the port budgets take
# their reference register by the mean clock arrival when they are read, and sign-off picks it
# on extracted wires. Read on the router's estimate, func picked a register 10 ps earlier at FF
# than sign-off did, and saw the basis inputs' hold met where sign-off saw it 2 ps short.
load_design 5_2_route.odb eco_empty.sdc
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

define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source $::env(RESULTS_DIR)/$sdc_name
set_propagated_clock [all_clocks]

# The forwarded clock's window is judged by sign-off alone. Hold repair cannot delay a
# clock that is the data, and with it left in, the repair spent its whole buffer limit.
set_false_path -hold -to [get_ports core_clk_out]

# Shift: hold by the router's repair. Func: setup by the router's repair and hold by padding
# below, since its hold repair, given the few basis inputs that were 2 ps short, put in
# over 2,000 buffers. Padding in shift was tried: it met hold on the scan outputs of the
# chains that end on the APB tree, with 43 cells on one of them, and broke func's 1 ns
# bound on the same wire by 600 ps, which the shift session cannot see.
# The shift repair pads only the ends that miss its margin: by default it pads ends that
# meet it too, and put 690 buffers in for 6 ps of missed hold (run top-10).
report_worst_slack -min
report_tns -min
if {$mode eq "func"} {
  repair_routed_timing -skip_hold -setup_margin 5 -extract_args [list -ext_model_file $::env(RCX_RULES)]
} else {
  repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args [list -max_buffer_percent 2 -warn_on_max_buffer_count -hold_missed_only]
}
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max
report_worst_slack -min
report_tns -min

# Hold padding, end by end
# Each end short of 5 ps of hold gets delay cells right at its pin, one for each 10 ps that
# it lacks, as far as its setup allows, in up to three passes. The extraction here reads
# the top's clock paths faster than sign-off's, most on the long branches to the registers
# beside a partition's outputs: on run top-12's layout an end at +11.4 ps here was -1.5 ps
# there, and no end of the 6,757 under 30 ps at FF differed by more than 14.6 ps, hence 15.
set hold_target 15.0
set delay_cell HB1xp67_ASAP7_75t_L
set setup_cost 30.0
set hold_gain 10.0
set block [ord::get_db_block]
set touched {}
set cells 0
set ends {}
global_route -start_incremental
# Only the cells locked here are freed again, since taps come locked from the floorplan
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}

# Forwarded clock tap
# The neighbors time the south-edge buses from core_clk_out, so its edge must lie within
# 50 ps of the mean clock arrival of the south-edge port registers. With the common path
# credited and the derates of the two branches, that leaves about 11 ps either side of the
# mean at SS. Taps one stage apart differ by about 30 ps, and the clock tree stage's
# estimate read the edge 9 ps early on one layout and 12 ps late on another (run top-13),
# so the tap is chosen here on extracted wires: of the tree net that feeds the port buffer
# and the two above it, and of the buffer's three threshold flavors, the pair that puts the
# edge nearest its target. An upper net's edge is taken as the present one less the
# arrival between that net and the buffer's input, and a flavor's as the present one plus
# the difference that swapping it in gives. The sign-off's extraction reads the edge 9 to
# 14 ps earlier against the registers than this one (run top-13), so the target is 5 ps
# late, between the two.
proc forwarded_offset {} {
  set inputs [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*]
    ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*] ul_out_ready}]
  set outputs [get_ports {basis_in_ready ul_in_ready ul_out_valid ul_out_data[*] ul_out_symbol[*]
    ul_out_prb[*]}]
  set total 0.0
  set count 0
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
                  [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] == 0 || [get_property $clock_pin arrival_max_rise] eq ""} {
      continue
    }
    set total [expr {$total + [get_property $clock_pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 977 "No south-edge port registers to place core_clk_out against"
  }
  return [expr {[get_property [get_ports core_clk_out] arrival_max_rise] - $total / $count}]
}

if {$mode eq "func"} {
  set target 5.0
  set port_buffer ""
  foreach iterm [[[$block findBTerm core_clk_out] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  set tap_input [$port_buffer findITerm A]
  set present [$tap_input getNet]
  set present_master [[$port_buffer getMaster] getName]
  set offset [forwarded_offset]
  utl::report [format "core_clk_out: edge %.1f ps from the mean of the south-edge registers on %s with %s" \
    $offset [$present getName] $present_master]

  # Flavors, each swapped in and timed on the present net
  regsub {_ASAP7_75t_[A-Z]+$} $present_master {} size
  set flavors [dict create]
  foreach vt {SL L R} {
    set master "${size}_ASAP7_75t_$vt"
    replace_cell [get_cells [$port_buffer getName]] $master
    dict set flavors $master [expr {[forwarded_offset] - $offset}]
  }
  replace_cell [get_cells [$port_buffer getName]] $present_master

  # Nets from the present one up
  set tap_arrival [get_property [get_pins [$port_buffer getName]/A] arrival_max_rise]
  set nets [dict create $present 0.0]
  set net $present
  for {set step 1} {$step <= 2} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    dict set nets $net [expr {[get_property [get_pins [$driver getName]/A] arrival_max_rise] - $tap_arrival}]
  }

  set best_net $present
  set best_master $present_master
  set best_offset $offset
  dict for {net shift} $nets {
    dict for {master change} $flavors {
      set estimate [expr {$offset + $shift + $change}]
      utl::report [format "core_clk_out: %s with %s would put the edge %.1f ps from the mean" \
        [$net getName] $master $estimate]
      if {abs($estimate - $target) < abs($best_offset - $target)} {
        lassign [list $net $master $estimate] best_net best_master best_offset
      }
    }
  }
  if {$best_master ne $present_master} {
    replace_cell [get_cells [$port_buffer getName]] $best_master
  }
  if {$best_net ne $present} {
    $tap_input disconnect
    $tap_input connect $best_net
    lappend touched $present $best_net
  }
  utl::report [format "core_clk_out: %s on %s with %s, edge %.1f ps from the mean by the estimate" \
    [$port_buffer getName] [$best_net getName] $best_master $best_offset]
}
set passes [expr {$mode eq "func" ? 3 : 0}]
for {set pass 1} {$pass <= $passes} {incr pass} {
  set short [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_target]
  if {![llength $short]} {
    break
  }
  foreach end $short {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    set hold [get_property $end slack]
    set setup [get_property $pin slack_max]
    set count [expr {int(ceil(($hold_target - $hold) / $hold_gain))}]
    set room [expr {int(floor(($setup - $hold_target) / $setup_cost))}]
    if {$count > $room} {
      utl::warn FLW 951 "$name: hold $hold ps, setup $setup ps, room for $room of $count delay cells"
      set count $room
    }
    if {$count < 1} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
      insert_buffer -buffer_cell $delay_cell -load_pins [list $pin] -buffer_name eco_hold -net_name eco_hold
      lappend touched [sta::sta_to_db_net [get_nets -of_objects $pin]]
    }
    incr cells $count
    lappend ends $name
    utl::report "Pass $pass: hold of $name at $hold ps (setup $setup ps), $count delay cells"
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
utl::report "Hold padding in $mode: $cells delay cells at [llength [lsort -unique $ends]] ends"
if {$mode eq "func"} {
  utl::report [format "core_clk_out: edge %.1f ps from the mean of the south-edge registers" [forwarded_offset]]
}
report_worst_slack -max
report_worst_slack -min
report_tns -min

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
set done [open $::env(RESULTS_DIR)/eco_$mode.done w]
close $done
