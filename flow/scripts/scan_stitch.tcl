# Scan stitching by location, after a first placement of the cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# Scan elements: a scan flop, or an asynchronous-reset flop behind its scan mux
set elements {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    set flop $inst
    set scan_input [$inst findITerm SI]
  } elseif {[string match scan_mux_* [$inst getName]]} {
    set flop [$block findInst [string range [$inst getName] 9 end]]
    set scan_input [$inst findITerm B1]
  } else {
    continue
  }
  set box [$flop getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend elements [list [$flop getName] $x $y $scan_input [$flop findITerm QN]]
}

# A synchronizer's first stage is shifted straight into its second, so no chain ends on it
set by_name [dict create]
foreach element $elements {
  dict set by_name [lindex $element 0] $element
}
set units {}
set paired [dict create]
foreach element $elements {
  set name [lindex $element 0]
  if {[dict exists $paired $name]} {
    continue
  }
  if {[regsub {sync_stage1} $name {sync_stage2} second] && [dict exists $by_name $second]} {
    lappend units [list [lindex $element 1] [lindex $element 2] [list $element [dict get $by_name $second]]]
    dict set paired $second 1
  } elseif {[string match *sync_stage2* $name] && [dict exists $by_name [string map {sync_stage2 sync_stage1} $name]]} {
    continue
  } else {
    lappend units [list [lindex $element 1] [lindex $element 2] [list $element]]
  }
}

# The level's own chains are its scan_in ports that drive nothing yet. At the top the others
# already go to the partitions.
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] && [llength [[$bterm getNet] getITerms]] == 0} {
    lappend ports $index
  }
}
set ports [lsort -integer $ports]
set chains [llength $ports]
if {$chains == 0} {
  utl::error FLW 923 "No free scan_in port for the chains of [$block getName]"
}
set units [lsort -real -index 0 $units]

# Clock domains in the order that the chains pass them
# A level with several clocks lists them in PIMC_SCAN_CLOCK_ORDER, latest tree first. In
# shift every flop runs on test_clk, but still behind its own tree, so a chain that passes
# from a late tree into an early one keeps its hold, and the reverse would not.
if {[info exists ::env(PIMC_SCAN_CLOCK_ORDER)]} {
  set domain [dict create]
  foreach clock $::env(PIMC_SCAN_CLOCK_ORDER) {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
      dict set domain [get_full_name $cell] [lsearch -exact $::env(PIMC_SCAN_CLOCK_ORDER) $clock]
    }
  }
  set ranked {}
  foreach unit $units {
    set name [string map {\\ {}} [lindex $unit 2 0 0]]
    if {![dict exists $domain $name]} {
      utl::error FLW 924 "Scan flop $name has none of the clocks $::env(PIMC_SCAN_CLOCK_ORDER)"
    }
    lappend ranked [concat [lrange $unit 0 2] [dict get $domain $name]]
  }
  set units [lsort -integer -index 3 $ranked]
}
set total [llength $elements]
set share [expr {double($total) / $chains}]

# Chains over the plan are still stitched, so that the layout goes on, and the floorplan check fails them
if {$share > $::env(PIMC_MAX_CHAIN)} {
  utl::warn FLW 920 "$total scan flops in $chains chains exceed $::env(PIMC_MAX_CHAIN) a chain"
}

# Each chain takes an equal share of the elements, in bands from west to east
set bands [lrepeat $chains {}]
set assigned 0
foreach unit $units {
  set chain [expr {min($chains - 1, int($assigned / $share))}]
  lset bands $chain [concat [lindex $bands $chain] [list $unit]]
  incr assigned [llength [lindex $unit 2]]
}

# A chain snakes through columns of its band, 6 um wide, starting at the north edge
set column_width 6.0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lindex $bands $chain]
  set band_left [lindex $band 0 0]
  set keyed {}
  foreach unit $band {
    if {[info exists ::env(PIMC_SCAN_ROWS)]} {
      # Rows in place of columns, where the cells lie in strips and channels between
      # blocks, so that no link crosses a block
      set column [expr {int([lindex $unit 1] / $column_width)}]
      set along [expr {$column % 2 == 0 ? [lindex $unit 0] : -[lindex $unit 0]}]
    } else {
      set column [expr {int(([lindex $unit 0] - $band_left) / $column_width)}]
      set along [expr {$column % 2 == 0 ? -[lindex $unit 1] : [lindex $unit 1]}]
    }
    lappend keyed [list $column $along $unit [expr {[llength $unit] > 3 ? [lindex $unit 3] : 0}]]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set keyed [lsort -integer -index 3 $keyed]

  # Scan-in port, then each element's QN into the next one's scan input
  set port [lindex $ports $chain]
  set scan_in [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 921 "No scan_in\[$port\] or scan_out\[$port\] port"
  }
  set previous [$scan_in getNet]
  set length 0
  foreach item $keyed {
    foreach element [lindex $item 2 2] {
      [lindex $element 3] connect $previous
      set output [lindex $element 4]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_net_[lindex $element 0]"]
        $output connect $previous
      }
      puts $report "$port $length [lindex $element 0]"
      incr length
    }
  }

  # The last QN drives the scan-out port in place of the tie cell that the netlist has there
  set out_net [$scan_out getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      $iterm disconnect
      set unused 1
      foreach other [$tie getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set unused 0
        }
      }
      if {$unused} {
        odb::dbInst_destroy $tie
      }
    }
  }
  $scan_out connect $previous
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  }
  utl::report "Scan chain $port: $length flops"
}
close $report

