# Worst slack of a routed level in one mode at one corner, on the parasitics given

set project [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DESIGN_NAME)
set mode $::env(EXTRACTION_MODE)
set corner $::env(EXTRACTION_CORNER)
set spef $::env(EXTRACTION_SPEF)
if {![file isfile $spef] || [file size $spef] == 0} {
  error "extraction timing: $spef is missing or empty"
}

# Libraries of the corner alone
switch -- $corner {
  ss { set libs $::env(SLOW_LIB_FILES) }
  ff { set libs $::env(FAST_LIB_FILES) }
  default { error "extraction timing: corner $corner is neither ss nor ff" }
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(EXTRACTION_DB)

# Parasitics, then the constraints behind the built tree, then the parasitics again for
# the loads that the constraints set
read_spef $spef
set ::clock_tree_built 1
source $project/constraints/$level.$mode.sdc
set_propagated_clock [all_clocks]
read_spef $spef

set out [open $::env(EXTRACTION_OUT) w]
puts $out "level $level"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "spef $spef"
# Worst end of all, and worst end at a register, since the port windows of the top are
# timed with other derates by the layout's timer than by the sign-off's
set registers [all_registers -data_pins]
foreach {side name} {max setup min hold} {
  puts $out "${name}_wns_ps [format %.1f [expr {[sta::worst_slack_cmd $side] * 1e12}]]"
  puts $out "${name}_tns_ps [format %.1f [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]"
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  puts $out "${name}_end [get_full_name [get_property $path endpoint]]"
  set path [lindex [find_timing_paths -path_delay $side -to $registers -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  puts $out "${name}_register_ps [format %.1f [get_property $path slack]]"
  puts $out "${name}_register_end [get_full_name [get_property $path endpoint]]"
}
close $out
