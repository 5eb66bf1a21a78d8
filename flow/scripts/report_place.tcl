# Size and functional timing of the placed design, at the one corner loaded

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb report.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {![$master isFiller]} {
    incr cells
  }
  if {[$master isSequential]} {
    incr flops
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}

# Rows left to the cells, outside blocks, halos and keep-outs
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}

set corner $::env(CORNERS)
set summary [open $::env(REPORTS_DIR)/3_place_summary_$corner.txt w]

# A forwarded clock port carries the clock itself, which has no tree before CTS, so its
# slack is shown alone and left out of the figures below
if {[info exists ::env(PIMC_FORWARDED_CLOCKS)]} {
  foreach port $::env(PIMC_FORWARDED_CLOCKS) {
    foreach path [find_timing_paths -path_delay max -to [get_ports $port]] {
      puts $summary "forwarded_clock_${port}_setup_ps [format %.1f [get_property $path slack]]"
    }
    report_checks -path_delay max -to [get_ports $port] -digits 1 > $::env(REPORTS_DIR)/3_place_$port.rpt
    set_false_path -to [get_ports $port]
  }
}

puts $summary "corner $corner"
puts $summary "cells $cells"
puts $summary "sequential_cells $flops"
puts $summary "slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "macro_area_um2 [format %.1f $macro_area]"
puts $summary "core_area_um2 [format %.1f $core_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $summary "row_utilization_pct [format %.2f [expr {100.0 * $cell_area / $row_area}]]"
puts $summary "setup_wns_ps [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]]"
puts $summary "setup_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd max] * 1e12}]]"
puts $summary "hold_wns_ps [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]]"
puts $summary "hold_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd min] * 1e12}]]"

# Memory read and write paths, the first from the memories' clocks, the second into their inputs
set memories [get_cells -quiet -filter "ref_name == fakeram_256x128" *]
if {[llength $memories] > 0} {
  foreach path [find_timing_paths -path_delay max -from $memories] {
    puts $summary "memory_read_setup_ps [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
  foreach path [find_timing_paths -path_delay max -to $memories] {
    puts $summary "memory_write_setup_ps [format %.1f [get_property $path slack]] [get_full_name [get_property $path endpoint]]"
  }
}

# Worst setup endpoint of each path group
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set endpoint [get_property $path endpoint]
  set clock [get_property $path endpoint_clock]
  set clock_name [expr {$clock eq "" ? "none" : [get_property $clock full_name]}]
  puts $summary "worst_setup $clock_name [format %.1f [get_property $path slack]] [get_full_name $endpoint]"
}
close $summary

report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout capacitance slew} \
  -digits 1 > $::env(REPORTS_DIR)/3_place_setup_$corner.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 \
  > $::env(REPORTS_DIR)/3_place_hold_$corner.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/3_place_drv_$corner.rpt
