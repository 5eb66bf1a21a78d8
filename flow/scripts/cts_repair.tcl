# Memory clocks, then timing repair on the built tree

# Leaf buffers of the register tree
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![$master isSequential] || [string match ICG* [$master getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set clock_net [$clock_pin getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  foreach iterm [$clock_net getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]] && $driver ni $leaves} {
      lappend leaves $driver
    }
  }
}

# Only leaves that reach the clock port through buffers alone, since a leaf behind a clock
# gate would gate the memory too
set ungated {}
foreach leaf $leaves {
  set net [[$leaf findITerm A] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set upper ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set upper [$iterm getInst]
      }
    }
    if {$upper eq "" || ![string match BUF* [[$upper getMaster] getName]]} {
      break
    }
    set net [[$upper findITerm A] getNet]
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend ungated $leaf
  }
}
set leaves $ungated

# Memory clocks on the register tree
# Each memory gets a buffer like the nearest leaf buffer, fed from that buffer's own input,
# so that it is clocked at about the registers' latency and its 25 fF pin loads no leaf.
foreach iterm $::lane_memory_clocks {
  set memory [$iterm getInst]
  set pin [$iterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest ""
  set best 0
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 950 "No register tree to clock [$memory getName] from"
  }
  set feed [[$nearest findITerm A] getNet]
  set name "clkbuf_memory_[regsub -all {[^A-Za-z0-9]+} [$memory getName] _]"
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, on the logic's side of the memory
  set macro [$memory getBBox]
  set step [expr {2 * $dbu}]
  set x [expr {$pin_x < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - $step - [[$nearest getMaster] getWidth] : [$macro xMax] + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::report "Memory clock [$memory getName] from [$nearest getName] through $name"
}
detailed_placement

# Port budgets and clocks follow the tree
set ::clock_tree_built 1
source $::env(RESULTS_DIR)/1_2_yosys.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set ::lane_stage 4_cts
source [file join [file dirname [info script]] lane_summary.tcl]
