# Abstract of a routed partition: LEF, and the timing view of the one corner loaded in this session

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 6_final.odb abstract.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# The parent adds the source latency, so the view counts none
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set abstract_dir $::env(WORK_HOME)/abstract
file mkdir $abstract_dir
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $abstract_dir/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/$::env(DESIGN_NAME).lef
}

# Supply pins in pieces, for the top's IR analysis
# The IR analysis sees a partition as its pins and feeds the partition's whole current into
# the middle of each pin shape. With whole M6 straps, the current of each strap entered at one
# point up to 8 um from the top's nearest via stack, which read 2.4% at the top against the
# partition's own 0.4%. A second view therefore writes each M6 supply strap as pieces, one for
# each M5 strap of its net that crosses it, so that the current enters where the partition's
# own grid does. The layout keeps whole straps, because the grid generator cuts its via arrays
# at the ends of pin shapes.
proc m5_straps {net_name} {
  set block [ord::get_db_block]
  set m5 [[ord::get_db_tech] findLayer M5]
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box getDY] > [$box getDX]} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
      }
    }
  }
  return $straps
}

if {$corner eq "slow"} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set channel [open $abstract_dir/$::env(DESIGN_NAME).lef]
  set lines [split [read -nonewline $channel] \n]
  close $channel

  set cuts(VDD) [m5_straps VDD]
  set cuts(VSS) [m5_straps VSS]
  set pin ""
  set layer ""
  set pieces 0
  set output {}
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
      set pin ""
    } elseif {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    }
    if {[info exists cuts($pin)] && $layer eq "M6"
        && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set left [expr {round($x0 * $dbu)}]
      set right [expr {round($x1 * $dbu)}]
      set bottom [expr {round($y0 * $dbu)}]
      set top [expr {round($y1 * $dbu)}]
      set inside {}
      foreach strap $cuts($pin) {
        lassign $strap center low high
        if {$center > $left && $center < $right && $low <= $bottom && $high >= $top} {
          lappend inside $center
        }
      }
      set inside [lsort -integer -unique $inside]
      set bounds [list $left]
      for {set index 1} {$index < [llength $inside]} {incr index} {
        lappend bounds [expr {([lindex $inside [expr {$index - 1}]] + [lindex $inside $index]) / 2}]
      }
      lappend bounds $right
      for {set index 1} {$index < [llength $bounds]} {incr index} {
        lappend output [format "%sRECT  %.3f %s %.3f %s ;" $indent \
          [expr {double([lindex $bounds [expr {$index - 1}]]) / $dbu}] $y0 \
          [expr {double([lindex $bounds $index]) / $dbu}] $y1]
        incr pieces
      }
      continue
    }
    lappend output $line
  }
  set channel [open $abstract_dir/$::env(DESIGN_NAME)_supply_pieces.lef w]
  puts $channel [join $output \n]
  close $channel
  utl::report "Supply pins of $::env(DESIGN_NAME) written as $pieces pieces on M6"
}
