# Worst slack at the partitions' boundary by port group, for one routed level in func at one corner

set project [file normalize [file join [file dirname [info script]] .. ..]]
set level $::env(DESIGN_NAME)
set corner $::env(BOUNDARY_CORNER)
set mode func

# Port groups of each partition
# A port belongs to the group whose pattern matches its name without the bit index, and every
# port must match exactly one. Each group has a direction (in, out or clock), its patterns,
# the label of the integration notes and the checks that the func constraints do not make,
# which are shown as a dash: partition_setup, partition_hold, top_setup or top_hold. The top
# times no hold from its scan ports in func, and a clock port carries no data check.
set port_groups {
  pimc_lane {
    ul_in         in    {ul_in_*}                   "UL in (ul_in_*)"                    {}
    ul_out        out   {ul_out_*}                  "UL out (ul_out_*)"                  {}
    regressor     in    {rgr_*}                     "regressor bus (rgr_*)"              {}
    frame         in    {frame}                     "frame"                              {}
    configuration in    {cfg_* rst_n}               "configuration (cfg_*, rst_n)"       {}
    status        out   {stat_*}                    "status (stat_*)"                    {}
    scan_in       in    {scan_in scan_en test_mode} "scan (scan_in, scan_en, test_mode)" {top_hold}
    scan_out      out   {scan_out}                  "scan (scan_out)"                    {top_hold}
    clock         clock {clk}                       "clock (clk)"                        {}
  }
  pimc_ref {
    basis         in    {basis_valid basis_first basis_symbol basis_data} "basis in (basis_*)" {}
    basis_credit  out   {basis_credit}              "basis credit (basis_credit)"        {}
    admission_in  in    {adm_req_* adm_take}        "admission (adm_req_*, adm_take)"    {}
    admission_out out   {adm_ok adm_pass}           "admission (adm_ok, adm_pass)"       {}
    frame         in    {frame}                     "frame"                              {}
    regressor     out   {rgr_*}                     "regressor bus (rgr_*)"              {}
    configuration in    {cfg_* rst_n}               "configuration (cfg_*, rst_n)"       {}
    status        out   {stat_*}                    "status (stat_*)"                    {}
    scan_in       in    {scan_in scan_en test_mode} "scan (scan_in, scan_en, test_mode)" {top_hold}
    scan_out      out   {scan_out}                  "scan (scan_out)"                    {top_hold}
    clock         clock {clk}                       "clock (clk)"                        {}
  }
}

proc input_file {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "boundary timing: $name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    error "boundary timing: $name names $path, which is missing or empty"
  }
  return $path
}

set start [clock milliseconds]
set def [input_file BOUNDARY_DEF]
set spef [input_file BOUNDARY_SPEF]
set sdc $project/constraints/$level.$mode.sdc
if {![file isfile $sdc]} {
  error "boundary timing: no constraints for $level in $mode ($sdc)"
}

# Corner and check
switch -- $corner {
  ss { lassign [list $::env(SLOW_LIB_FILES) max setup] libs side check }
  ff { lassign [list $::env(FAST_LIB_FILES) min hold] libs side check }
  default { error "boundary timing: corner $corner is neither ss nor ff" }
}
foreach lib $libs {
  if {![file isfile $lib]} {
    error "boundary timing: Liberty file $lib is missing"
  }
  read_liberty $lib
}

# Layout, from its DEF and the kit's and the blocks' LEF
set lefs [list $::env(TECH_LEF) {*}$::env(SC_LEF)]
if {[info exists ::env(ADDITIONAL_LEFS)]} {
  lappend lefs {*}$::env(ADDITIONAL_LEFS)
}
foreach lef $lefs {
  if {![file isfile $lef]} {
    error "boundary timing: LEF file $lef is missing"
  }
  read_lef $lef
}
read_def $def

# Parasitics, then the constraints behind the built tree, then the parasitics again for
# the loads that the constraints set
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Every driver with a load must be annotated. A driver that reaches no pin (the unused carry
# outputs of adders) has no wire in the parasitics and is only counted.
# A port's net is found by the port's name, since the search by object takes no port.
proc driver_loads {name} {
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
    if {[llength $net] == 0} {
      error "boundary timing: port $name has no net of its name to count its loads on"
    }
    return [llength [get_pins -quiet -of_objects $net]]
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "boundary timing: the annotation report names $name, which is neither a port nor a pin"
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0 || $net eq "NULL"} {
    return 0
  }
  expr {max(0, [llength [get_pins -quiet -of_objects $net]] - 1)}
}
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set loadless 0
set list ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set list unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set list partial
  } elseif {[regexp {^\s+(\S+)$} $line -> name] && $list ne ""} {
    if {$list eq "unannotated" && [driver_loads $name] == 0} {
      incr loadless
    } else {
      lappend unannotated $name
    }
  } elseif {[string trim $line] ne ""} {
    error "boundary timing: unparsed line in the annotation report: $line"
  }
}
if {[llength $unannotated] > 0} {
  error "boundary timing: [llength $unannotated] drivers lack their parasitics in full or in part ([lrange $unannotated 0 9])"
}

# Boundary objects
# A partition is timed at its own ports. The top is timed at the pins of every copy of each
# partition, which it sees through the partition's timing view.
if {[dict exists $port_groups $level]} {
  set where partition
  set copies [dict create $level [list $level]]
} elseif {$level eq "pimc_top"} {
  set where top
  set copies [dict create]
  foreach module [dict keys $port_groups] {
    if {[llength [get_lib_cells -quiet */$module]] == 0} {
      error "boundary timing: no timing view of $module was read"
    }
    set instances [lsort [lmap cell [get_cells -quiet -filter "ref_name == $module" *] {get_full_name $cell}]]
    if {[llength $instances] == 0} {
      error "boundary timing: $level holds no copy of $module"
    }
    dict set copies $module $instances
  }
} else {
  error "boundary timing: $level is neither a partition nor the top"
}

# Supply ports carry no timing and stay out of the groups.
proc boundary_objects {copy} {
  if {$::where eq "partition"} {
    return [get_ports -filter "direction != power && direction != ground" *]
  }
  return [get_pins -filter "direction != power && direction != ground" $copy/*]
}

proc boundary_name {copy object} {
  set name [get_full_name $object]
  if {$::where eq "top"} {
    set name [string range $name [string length $copy/] end]
  }
  return $name
}

# Sorting into groups
# Returns a dict of group name to its objects and fails on any port that falls in no group,
# in two groups or in a group of the other direction.
proc sort_ports {module copy} {
  set groups [dict create]
  set ungrouped {}
  set doubled {}
  set turned {}
  foreach object [boundary_objects $copy] {
    set name [boundary_name $copy $object]
    regsub {\[[0-9]+\]$} $name {} bus
    set found {}
    foreach {group direction patterns label unchecked} [dict get $::port_groups $module] {
      foreach pattern $patterns {
        if {[string match $pattern $bus]} {
          lappend found $group
          break
        }
      }
    }
    if {[llength $found] == 0} {
      lappend ungrouped $name
      continue
    }
    if {[llength $found] > 1} {
      lappend doubled "$name ([join $found {, }])"
      continue
    }
    set group [lindex $found 0]
    set direction [dict get [group_fields $module $group] direction]
    set actual [get_property $object direction]
    if {($direction eq "out") != ($actual eq "output")} {
      lappend turned "$name ($actual, group $group is $direction)"
    }
    dict lappend groups $group $object
  }
  if {[llength $ungrouped] > 0} {
    error "boundary timing: no group of $module holds these ports of $copy: [join [lsort $ungrouped] {, }]"
  }
  if {[llength $doubled] > 0} {
    error "boundary timing: these ports of $copy fall in two groups: [join $doubled {, }]"
  }
  if {[llength $turned] > 0} {
    error "boundary timing: these ports of $copy run against their group's direction: [join $turned {, }]"
  }
  set empty [lmap {group direction patterns label unchecked} [dict get $::port_groups $module] {
    if {[dict exists $groups $group]} continue
    set group
  }]
  if {[llength $empty] > 0} {
    error "boundary timing: these groups of $module hold no port of $copy: [join $empty {, }]"
  }
  return $groups
}

proc group_fields {module group} {
  foreach {name direction patterns label unchecked} [dict get $::port_groups $module] {
    if {$name eq $group} {
      return [dict create direction $direction patterns $patterns label $label unchecked $unchecked]
    }
  }
  error "boundary timing: $module has no group $group"
}

# Worst path across the given ports or pins, as {slack start end}, or empty without one. A
# partition's input ports start paths and its output ports end them. At the top a view's input
# pin ends a path at its own check, and the paths fed by an output pin pass through it.
# The next search frees the paths that a search returned, so only their figures are kept.
proc worst_path {direction objects} {
  if {$::where eq "partition"} {
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
  } else {
    set option [expr {$direction eq "in" ? "-to" : "-through"}]
  }
  set worst ""
  foreach path [find_timing_paths -path_delay $::side $option $objects -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# Figures
set lines [list "level $level" "corner $corner" "check $check" "def $def" "spef $spef" "sdc $sdc"]
set missing {}
set unexpected {}
dict for {module instances} $copies {
  lappend lines "copies $module [join $instances]"
  set sorted [dict create]
  foreach copy $instances {
    dict set sorted $copy [sort_ports $module $copy]
  }
  foreach {group direction patterns label unchecked} [dict get $port_groups $module] {
    lappend lines "label $module $group $label"
    set key ${where}_$check
    set worst ""
    set worst_copy ""
    if {$direction ne "clock"} {
      foreach copy $instances {
        set path [worst_path $direction [dict get $sorted $copy $group]]
        if {$path ne "" && ($worst eq "" || [lindex $path 0] < [lindex $worst 0])} {
          lassign [list $path $copy] worst worst_copy
        }
      }
    }
    if {$worst eq ""} {
      if {$direction ne "clock" && $key ni $unchecked} {
        lappend missing $module/$group
      }
      lappend lines "group $module $where $check $group $direction - - - -"
      continue
    }
    if {$key in $unchecked} {
      lappend unexpected $module/$group
    }
    lassign $worst slack from to
    lappend lines "group $module $where $check $group $direction [format %.1f $slack] $worst_copy $from $to"
  }
}
if {[llength $missing] > 0} {
  error "boundary timing: no $check path at the $where's side of [join $missing {, }]"
}
if {[llength $unexpected] > 0} {
  error "boundary timing: [join $unexpected {, }] have a $check path at the $where's side, which the group list calls unchecked"
}
lappend lines "drivers_without_load $loadless"
lappend lines "run_s [format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]]"

set out [open $::env(BOUNDARY_OUT) w]
puts $out [join $lines \n]
close $out
