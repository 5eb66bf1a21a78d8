# Flat timing of the chip at one mode and corner, the partitions by their routed netlists and parasitics

set project [file normalize [file join [file dirname [info script]] .. ..]]

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat timing: $name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    error "flat timing: $name names $path, which is missing or empty"
  }
  return $path
}

# Top's view from a database
# Until the top is extracted, its netlist is written from its database and its parasitics
# are estimated from the global routes there. The session then ends.
if {[info exists ::env(FLAT_VIEW_DB)] && $::env(FLAT_VIEW_DB) ne ""} {
  source $::env(SCRIPTS_DIR)/util.tcl
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db [input_file FLAT_VIEW_DB]
  source $::env(PLATFORM_DIR)/setRC.tcl
  write_verilog $::env(FLAT_TOP_NETLIST)
  estimate_parasitics -global_routing -spef_file $::env(FLAT_TOP_SPEF)
  exit
}

set start [clock milliseconds]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out

set top_netlist [input_file FLAT_TOP_NETLIST]
set top_spef [input_file FLAT_TOP_SPEF]
# For comparison the partitions can stand as their timing views (FLAT_LANE_LIB, FLAT_REF_LIB),
# the top's own way of timing them.
set views [expr {[info exists ::env(FLAT_LANE_LIB)] && $::env(FLAT_LANE_LIB) ne ""}]
if {$views} {
  set partition_files [list lane_lib [input_file FLAT_LANE_LIB] ref_lib [input_file FLAT_REF_LIB]]
} else {
  set partition_files [list lane_netlist [input_file FLAT_LANE_NETLIST] lane_spef [input_file FLAT_LANE_SPEF] \
                         ref_netlist [input_file FLAT_REF_NETLIST] ref_spef [input_file FLAT_REF_SPEF]]
}
set lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set sdc $project/constraints/pimc_top.$mode.sdc
if {![file isfile $sdc]} {
  error "flat timing: no constraints for mode $mode ($sdc)"
}

# Libraries of the corner
switch -- $corner {
  ss { set cell_libs $::env(WC_NLDM_LIB_FILES) }
  ff { set cell_libs $::env(BC_NLDM_LIB_FILES) }
  default { error "flat timing: corner $corner is neither ss nor ff" }
}
foreach lib $cell_libs {
  read_liberty $lib
}
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
read_liberty $project/views/pimc_pll_$corner.lib
if {$views} {
  read_liberty [dict get $partition_files lane_lib]
  read_liberty [dict get $partition_files ref_lib]
}

# Netlists
read_verilog $top_netlist
if {!$views} {
  read_verilog [dict get $partition_files lane_netlist]
  read_verilog [dict get $partition_files ref_netlist]
}
link_design pimc_top

# Every instance must be a library cell or a module of the netlists. Only the top's
# physical cells (taps, fill, decaps) have no timing view and may stay empty.
set missing {}
foreach ref [lsort -unique [lmap cell [get_cells -hierarchical *] {get_property $cell ref_name}]] {
  if {[llength [get_lib_cells -quiet */$ref]] == 0 && $ref ni {pimc_lane pimc_ref}
      && ![regexp {^(TAPCELL|FILLER|DECAP)} $ref]} {
    lappend missing $ref
  }
}
if {[llength $missing] > 0} {
  error "flat timing: no Liberty cell or module for [join $missing {, }]"
}

# Parasitics
# Each copy of a partition gets its own reading of the partition's parasitics.
proc read_parasitics {} {
  read_spef $::top_spef
  if {$::views} {
    return
  }
  foreach lane $::lanes {
    read_spef -path $lane [dict get $::partition_files lane_spef]
  }
  read_spef -path u_ref [dict get $::partition_files ref_spef]
}
read_parasitics
set parasitics_read [clock milliseconds]

# Every driver with a load must be annotated. An output that drives no pin (the unused
# carry outputs of adders) has no wire to annotate and is only counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set report [open $out/annotation.rpt w]
puts $report $annotation
close $report
proc driver_loads {name} {
  set net [get_nets -quiet -of_objects [get_pins $name]]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  expr {max(0, [llength [get_pins -quiet -of_objects $net]] - 1)}
}
set unannotated {}
set partial {}
set loadless 0
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
    set list unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne ""} {
    if {$list eq "partial"} {
      lappend partial $name
    } elseif {[driver_loads $name] == 0} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    error "flat timing: unparsed line in the annotation report: $line"
  }
}
if {[llength $unannotated] > 0 || [llength $partial] > 0} {
  error "flat timing: [llength $unannotated] drivers without parasitics and [llength $partial] in part ([lrange [concat $unannotated $partial] 0 9])"
}

# Clock arrival at the rising-edge registers of a clock, midway between early and late, as
# {clock pin, time} of each. Macros and the registers that drive a clock (dividers) are
# left out, as the sign-off's helper leaves them out.
proc register_times {clock {cells ""}} {
  if {$cells ne ""} {
    set wanted [dict create]
    foreach cell $cells {
      dict set wanted [get_full_name $cell] 1
    }
  }
  set times {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set instance [get_property $pin instance]
    if {$cells ne "" && ![dict exists $wanted [get_full_name $instance]]} {
      continue
    }
    if {[get_property $instance is_macro] || [string match fakeram* [get_property $instance ref_name]]} {
      continue
    }
    if {1 in [lmap out [get_pins -of_objects $instance -filter "direction == output"] {sta::is_clock $out}]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend times $pin [expr {($early + $late) / 2.0}]
  }
  return $times
}

proc mean_time {times} {
  set values [dict values $times]
  expr {[llength $values] ? [tcl::mathop::+ {*}$values] / [llength $values] : 0.0}
}

# The clock pin nearest the mean of the given times
proc register_at_mean {times} {
  if {[dict size $times] == 0} {
    error "flat timing: no clocked register to take a reference from"
  }
  set mean [mean_time $times]
  set best ""
  dict for {pin time} $times {
    if {$best eq "" || abs($time - $mean) < $distance} {
      lassign [list $pin [expr {abs($time - $mean)}]] best distance
    }
  }
  return $best
}

proc level {pin} {
  if {[regexp {^(u_lane[0-3]|u_ref)/} [get_full_name $pin] -> instance]} {
    return $instance
  }
  return top
}

# The top's registers of a clock, as the top sees them with its partitions as views
proc top_times {clock} {
  set times {}
  dict for {pin time} [register_times $clock] {
    if {[level $pin] eq "top"} {
      lappend times $pin $time
    }
  }
  return $times
}

# Constraints of the mode, behind the built tree
set ::clock_tree_built 1

# The top's file counts its port budgets from at_mean_arrival, which in a flat session
# takes the mean over every register of the chip, the partitions' included. As the file
# is read, each budget is moved to the top's register nearest the mean of the top's own
# registers, where the top's sign-off counts it. In func its budgets on core_clk are left
# out, and constraints/pimc_flat.func.sdc times those ports from core_clk_out's pin,
# where the neighbors time them.
set reading top
set references [dict create]
set left_out [dict create]
set budgeted [dict create]
proc port_budget {command args} {
  set ports [lindex $args end]
  set options [lrange $args 0 end-1]
  set at [lsearch -exact $options -clock]
  set clock [expr {$at < 0 ? "" : [get_name [get_clocks [lindex $options $at+1]]]}]
  if {$::reading eq "flat"} {
    foreach port $ports {
      dict set ::budgeted [get_full_name $port] 1
    }
  } elseif {$::mode eq "func" && $clock eq "core_clk"} {
    foreach port $ports {
      dict set ::left_out [get_full_name $port] 1
    }
    return
  } elseif {[set at [lsearch -exact $options -reference_pin]] >= 0} {
    if {![dict exists $::references $clock]} {
      set_propagated_clock [all_clocks]
      dict set ::references $clock [register_at_mean [top_times $clock]]
    }
    lset options $at+1 [dict get $::references $clock]
  }
  top_$command {*}$options $ports
}
foreach command {set_input_delay set_output_delay} {
  rename $command top_$command
  proc $command {args} "port_budget $command {*}\$args"
}
source $sdc
source $project/constraints/pimc_sram_derate.sdc
set reading flat
if {$mode eq "func"} {
  source $project/constraints/pimc_flat.func.sdc
}
foreach command {set_input_delay set_output_delay} {
  rename $command {}
  rename top_$command $command
}
set_propagated_clock [all_clocks]

# Every port left out must have a budget of the flat file
set unbudgeted {}
foreach name [dict keys $left_out] {
  if {![dict exists $budgeted $name]} {
    lappend unbudgeted $name
  }
}
if {[llength $unbudgeted] > 0} {
  error "flat timing: [llength $unbudgeted] ports lost the top's budget and got none against core_clk_out ([lrange $unbudgeted 0 9])"
}

# The constraints' set_load reaches nets already reduced only once their parasitics
# are read again.
read_parasitics

# Figures
set summary [open $out/summary.txt w]
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary "tool [file tail [info nameofexecutable]]"
foreach {name path} [concat [list top_netlist $top_netlist top_spef $top_spef] $partition_files] {
  puts $summary "$name $path"
}
puts $summary "cells [llength [get_cells -hierarchical -filter {is_hierarchical == false} *]]"
puts $summary "drivers_without_load $loadless"

# Path groups of the clocks and of the asynchronous checks. find_timing_paths -path_group
# does not single out the group of set_max_delay paths ("path delay"), so those count only
# in the totals and by level.
set groups [concat [lmap clock [all_clocks] {get_name $clock}] asynchronous]
foreach {side name} {max setup min hold} {
  set worst [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set total [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  set failing [llength [find_timing_paths -path_delay $side -group_path_count 1000000 \
                           -endpoint_path_count 1 -slack_max 0]]
  puts $summary "${name}_wns_ps [format %.1f $worst]"
  puts $summary "${name}_tns_ps [format %.1f $total]"
  puts $summary "${name}_failing_ends $failing"

  # Worst end and failing ends of each path group
  foreach group $groups {
    set paths [find_timing_paths -path_delay $side -path_group $group -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      continue
    }
    set path [lindex $paths 0]
    set failing [llength [find_timing_paths -path_delay $side -path_group $group -group_path_count 1000000 \
                             -endpoint_path_count 1 -slack_max 0]]
    puts $summary "group_${name} $group [format %.1f [get_property $path slack]] $failing [get_full_name [get_property $path endpoint]]"
  }

  # Worst end by level: where a path starts and ends, the top or one copy of a partition,
  # among the paths within the margin
  set margin [expr {$side eq "max" ? 100.0 : 50.0}]
  set levels [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin] {
    set slack [get_property $path slack]
    set from [get_property $path startpoint]
    set to [get_property $path endpoint]
    set key "[level $from] [level $to]"
    if {![dict exists $levels $key]} {
      dict set levels $key [list $slack 0 0 $from $to]
    }
    lassign [dict get $levels $key] worst count failing worst_from worst_to
    if {$slack < $worst} {
      lassign [list $slack $from $to] worst worst_from worst_to
    }
    dict set levels $key [list $worst [incr count] [expr {$failing + ($slack < 0)}] $worst_from $worst_to]
  }
  file delete $out/levels_$name.rpt
  foreach key [lsort [dict keys $levels]] {
    lassign [dict get $levels $key] worst count failing worst_from worst_to
    puts $summary "level_${name} $key [format %.1f $worst] $count $failing"
    report_checks -path_delay $side -from $worst_from -to $worst_to -fields {slew capacitance fanout} \
      -digits 1 >> $out/levels_$name.rpt
  }

  # Worst path from the chip's inputs and to its outputs
  foreach {direction ports} [list inputs [all_inputs -no_clocks] outputs [all_outputs]] {
    set option [expr {$direction eq "inputs" ? "-from" : "-to"}]
    set worst_path ""
    foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
        set worst_path $path
      }
    }
    if {$worst_path ne ""} {
      puts $summary "chip_${name} $direction [format %.1f [get_property $worst_path slack]] [get_full_name [get_property $worst_path startpoint]] [get_full_name [get_property $worst_path endpoint]]"
    }
  }

  # Worst path of each interface of the chip
  file delete $out/interfaces_$name.rpt
  foreach {interface pattern} {basis basis_in_* ul_in ul_in_* ul_out ul_out_* forwarded core_clk_out
                               apb apb_* scan scan_*} {
    set worst_path ""
    set failing 0
    foreach {direction option} {input -from output -to} {
      set ports [get_ports -quiet -filter "direction == $direction" $pattern]
      if {[llength $ports] == 0} {
        continue
      }
      set paths [find_timing_paths -path_delay $side $option $ports -group_path_count 1000000 -endpoint_path_count 1]
      foreach path $paths {
        if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
          set worst_path $path
        }
        incr failing [expr {[get_property $path slack] < 0}]
      }
    }
    if {$worst_path eq ""} {
      puts $summary "interface_${name} $interface - - - -"
      continue
    }
    set from [get_property $worst_path startpoint]
    set to [get_property $worst_path endpoint]
    puts $summary "interface_${name} $interface [format %.1f [get_property $worst_path slack]] $failing [get_full_name $from] [get_full_name $to]"
    report_checks -path_delay $side -from $from -to $to -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $out/interfaces_$name.rpt
  }

  # Worst path into and out of each copy of a partition, across its ports, or to and from
  # the pins of its view
  file delete $out/ports_$name.rpt
  foreach instance [concat $lanes u_ref] {
    foreach {direction option} {input -to output -from} {
      set ports [get_pins -filter "direction == $direction" $instance/*]
      if {!$views} {
        set option -through
      }
      set worst_path ""
      foreach path [find_timing_paths -path_delay $side $option $ports -group_path_count 1 -endpoint_path_count 1] {
        if {$worst_path eq "" || [get_property $path slack] < [get_property $worst_path slack]} {
          set worst_path $path
        }
      }
      if {$worst_path eq ""} {
        puts $summary "ports_${name} $instance $direction - - -"
        continue
      }
      set from [get_property $worst_path startpoint]
      set to [get_property $worst_path endpoint]
      puts $summary "ports_${name} $instance $direction [format %.1f [get_property $worst_path slack]] [get_full_name $from] [get_full_name $to]"
      set across [expr {$views ? {} : [list -through $ports]}]
      report_checks -path_delay $side -from $from {*}$across -to $to -fields {slew capacitance fanout} \
        -digits 1 >> $out/ports_$name.rpt
    }
  }

  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 1 > $out/$name.rpt
}

# References of the port budgets
dict for {clock pin} $references {
  puts $summary "reference $clock [get_full_name $pin]"
}
if {$mode eq "func"} {
  puts $summary "reference core_clk_out_window [get_full_name $south_reference]"
}

# Mean clock arrival over the whole chip, the top's own registers and the partitions'
foreach clock [all_clocks] {
  set groups [dict create all {} top {} partitions {}]
  dict for {pin time} [register_times $clock] {
    dict lappend groups all $time
    dict lappend groups [expr {[level $pin] eq "top" ? "top" : "partitions"}] $time
  }
  set line "clock_mean_ps [get_name $clock]"
  dict for {group values} $groups {
    set mean [expr {[llength $values] ? [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] : "-"}]
    append line " $group $mean [llength $values]"
  }
  puts $summary $line
}

# Edge of core_clk_out against the south-edge port registers
if {$mode eq "func"} {
  set port [get_ports core_clk_out]
  set early [get_property $port arrival_min_rise]
  set late [get_property $port arrival_max_rise]
  set edge [expr {($early + $late) / 2.0}]
  set times [register_times core_clk $south_registers]
  set values [dict values $times]
  set mean [mean_time $times]
  puts $summary [format "core_clk_out_edge_ps %.1f %.1f %.1f" $early $late $edge]
  puts $summary [format "south_registers_ps %.1f %.1f %.1f %d" $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [llength $values]]
  puts $summary [format "core_clk_out_offset_ps south %.1f top %.1f" [expr {$edge - $mean}] \
    [expr {$edge - [mean_time [top_times core_clk]]}]]
}

# Window of core_clk_out with the common path credited
# The timer holds the edge against one reference register and credits only the tree that
# the two share. The window is meant against the mean of all the south-edge registers, so
# each register is taken from its own last common pin with the path to the port: the port
# late and the register early from there for the late side, and the opposite for the early
# side. The mean of each side over the registers must stay inside the window.
proc clock_driver {pin clock} {
  if {[get_property $pin direction] eq "output" && ![catch {get_property $pin instance} instance]} {
    set best ""
    foreach input [get_pins -of_objects $instance -filter "direction == input"] {
      if {$clock ni [lmap each [get_property $input clocks] {get_name $each}]} {
        continue
      }
      if {$best eq "" || [get_property $input arrival_max_rise] > [get_property $best arrival_max_rise]} {
        set best $input
      }
    }
    return $best
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    return ""
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] > 1} {
    error "flat timing: [get_full_name $pin] has [llength $drivers] drivers on its clock path"
  }
  return $drivers
}

if {$mode eq "func"} {
  set on_port [dict create]
  set pin $port
  while {$pin ne ""} {
    dict set on_port [get_full_name $pin] [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    set pin [clock_driver $pin core_clk]
  }
  set late_sides {}
  set early_sides {}
  set commons [dict create]
  foreach clock_pin [dict keys [register_times core_clk $south_registers]] {
    set pin $clock_pin
    while {$pin ne "" && ![dict exists $on_port [get_full_name $pin]]} {
      set pin [clock_driver $pin core_clk]
    }
    if {$pin eq ""} {
      error "flat timing: [get_full_name $clock_pin] shares no clock pin with core_clk_out"
    }
    lassign [dict get $on_port [get_full_name $pin]] common_early common_late
    set register_early [get_property $clock_pin arrival_min_rise]
    set register_late [get_property $clock_pin arrival_max_rise]
    lappend late_sides [expr {($late - $common_late) - ($register_early - $common_early)}]
    lappend early_sides [expr {($early - $common_early) - ($register_late - $common_late)}]
    dict incr commons [get_full_name $pin]
  }
  set count [llength $late_sides]
  set late_mean [expr {[tcl::mathop::+ {*}$late_sides] / $count}]
  set early_mean [expr {[tcl::mathop::+ {*}$early_sides] / $count}]
  lassign $core_clk_out_window before after
  puts $summary [format "core_clk_out_window_ps late %.1f early %.1f registers %d worst_late %.1f worst_early %.1f" \
    $late_mean $early_mean $count [tcl::mathfunc::max {*}$late_sides] [tcl::mathfunc::min {*}$early_sides]]
  dict for {pin registers} $commons {
    puts $summary "core_clk_out_common [format %.1f [lindex [dict get $on_port $pin] 1]] $registers $pin"
  }
  puts $summary [format "window_setup_ps %.1f" [expr {$after - $late_mean}]]
  puts $summary [format "window_hold_ps %.1f" [expr {$early_mean + $before}]]
}

report_clock_latency -digits 1 > $out/latency.rpt
report_clock_skew -digits 1 > $out/skew.rpt

puts $summary "parasitics_s [format %.1f [expr {($parasitics_read - $start) / 1000.0}]]"
puts $summary "run_s [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"
close $summary
