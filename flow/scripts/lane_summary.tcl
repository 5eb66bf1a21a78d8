# Size, timing and clock figures of the stage in ::lane_stage, one file for all corners loaded

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cells 0
set buffers 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master isFiller] || [string match TAPCELL* [$master getName]] || [string match DECAP* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match {BUFx*} [$master getName]] || [string match {HB*} [$master getName]]} {
    incr buffers
  }
}

set summary [open $::env(REPORTS_DIR)/${::lane_stage}_summary.txt w]
puts $summary "stage $::lane_stage"
puts $summary "cells $cells"
puts $summary "buffers $buffers"
puts $summary "cell_area_um2 [format %.1f $cell_area]"
puts $summary "utilization_pct [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"

# Worst slack and total negative slack of each corner
foreach corner $::env(CORNERS) {
  foreach {side name} {max setup min hold} {
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
      set slack [get_property $path slack]
      set total [expr {$total + $slack}]
      incr failing
    }
    foreach path [find_timing_paths -path_delay $side -corner $corner] {
      set worst [get_property $path slack]
    }
    puts $summary "${name}_wns_${corner}_ps [format %.1f $worst]"
    puts $summary "${name}_tns_${corner}_ps [format %.1f $total]"
    puts $summary "${name}_failing_${corner} $failing"
  }
}
close $summary

report_clock_skew -digits 1 > $::env(REPORTS_DIR)/${::lane_stage}_skew.rpt
report_clock_latency -digits 1 > $::env(REPORTS_DIR)/${::lane_stage}_latency.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew capacitance fanout} -digits 1 \
  > $::env(REPORTS_DIR)/${::lane_stage}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $::env(REPORTS_DIR)/${::lane_stage}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS_DIR)/${::lane_stage}_drv.rpt
