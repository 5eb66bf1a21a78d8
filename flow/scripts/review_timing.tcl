# Slack of the lane's RLS loop and memory paths on one saved database, at SS and FF

# Libraries
define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}

read_db $::env(REVIEW_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics and constraints
# The port budgets count from the mean clock arrival, so a routed database gets its
# parasitics before the constraints, and again after them for the loads that they set.
set routed [expr {[info exists ::env(REVIEW_SPEF)] && $::env(REVIEW_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(REVIEW_SPEF)
  set ::clock_tree_built 1
}
read_sdc $::env(REVIEW_SDC)
if {$routed} {
  set_propagated_clock [all_clocks]
  read_spef $::env(REVIEW_SPEF)
} else {
  estimate_parasitics -placement
}

# Register groups of the loop
set bank {}
set datapath {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[string match {*u_bank.*} $name]} {
    lappend bank $cell
  } elseif {[string match {u_datapath.*} $name]} {
    lappend datapath $cell
  }
}
set loop [concat $bank $datapath]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *u_bank*]
set memories [get_cells -quiet -filter "ref_name == fakeram_256x128" *]

set stage $::env(REVIEW_STAGE)
set summary [open $::env(REPORTS_DIR)/review_$stage.txt w]
puts $summary "stage $stage"
puts $summary "database $::env(REVIEW_DB)"
puts $summary "clocks [expr {$routed ? {propagated} : {ideal}}]"
puts $summary "bank_registers [llength $bank]"
puts $summary "datapath_registers [llength $datapath]"
puts $summary "bank_clock_gates [llength $gates]"
puts $summary "memories [llength $memories]"

# Worst path of one group, the count and sum of its failing ends, and its full report
proc worst_path {name side corner args} {
  global summary stage
  # An empty group would leave its option without effect and time the whole level
  if {"" in $args} {
    puts $summary "$name empty"
    return
  }
  set paths [find_timing_paths -path_delay $side -corner $corner -sort_by_slack {*}$args]
  if {![llength $paths]} {
    puts $summary "$name none"
    return
  }
  set path [lindex $paths 0]
  set failing 0
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -corner $corner -slack_max 0 \
                 -group_path_count 100000 -endpoint_path_count 1 {*}$args] {
    incr failing
    set total [expr {$total + [get_property $end slack]}]
  }
  puts $summary [format "%s %.1f failing %d total %.1f from %s to %s" $name [get_property $path slack] \
    $failing $total [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay $side -corner $corner {*}$args -fields {slew capacitance fanout} -digits 1 \
    > $::env(REPORTS_DIR)/review_${stage}_$name.rpt
}

# Whole level
worst_path level_setup max slow
worst_path level_hold_slow min slow
worst_path level_hold_fast min fast

# RLS loop: working state, datapath and the state's clock gates
worst_path loop_setup max slow -from $loop -to $loop
worst_path state_write_setup max slow -to $bank
worst_path state_read_setup max slow -from $bank
worst_path state_gate_setup max slow -to $gates
worst_path loop_hold_fast min fast -from $loop -to $loop

# Memory read and write paths, and hold at the memory inputs
worst_path memory_read_setup max slow -from $memories
worst_path memory_write_setup max slow -to $memories
worst_path memory_write_hold_slow min slow -to $memories
worst_path memory_write_hold_fast min fast -to $memories
worst_path memory_read_hold_fast min fast -from $memories

# Each memory alone, west column then east
foreach memory $memories {
  set name [lindex [split [get_full_name $memory] .] 0]
  worst_path ${name}_read_setup max slow -from $memory
  worst_path ${name}_write_setup max slow -to $memory
  worst_path ${name}_write_hold_fast min fast -to $memory
}
close $summary
