# Core reset nets of the top
# The core reset leaves one synchronizer in the north channel for stage registers all over
# the die. Buffered as one net, its far loads ended a 40-buffer chain that ran through the
# east column and the south strip (-142 ps at SS). Each group of nearby loads gets a buffer
# of its own at the driver instead, so that every branch is buffered on its own straight
# way, and the reset nets keep to the upper layers (tools/top_reset_layers.tcl).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set group_um 40
set far_um 60

set roots {}
foreach name {u_clocking.u_core_reset_sync.sync_stage2$_DFF_PP0_ u_clocking.core_release$_DFF_P_} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "No instance $name for the reset nets"
  }
  lappend roots [[$inst findITerm QN] getNet]
}

# The reset nets: the synchronizer's and release's outputs and the inverters and
# buffers behind them
set nets {}
set pending $roots
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {$net in $nets} {
    continue
  }
  lappend nets $net
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend pending [$out getNet]
        }
      }
    }
  }
}

proc reset_net_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set split 0
foreach net $nets {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] < 3} {
    continue
  }
  lassign [reset_net_point $driver] driver_x driver_y

  # Groups of loads within group_um of the first load of each group
  set groups {}
  foreach load $loads {
    lassign [reset_net_point $load] x y
    set placed 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index] first_x first_y members
      if {abs($x - $first_x) + abs($y - $first_y) <= $group_um * $dbu} {
        lset groups $index [list $first_x $first_y [concat $members [list $load]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend groups [list $x $y [list $load]]
    }
  }

  # A buffer at the driver for each far group
  foreach group $groups {
    lassign $group x y members
    if {abs($x - $driver_x) + abs($y - $driver_y) <= $far_um * $dbu || [llength $groups] < 2} {
      continue
    }
    set pins {}
    foreach member $members {
      lappend pins [get_pins [[$member getInst] getName]/[[$member getMTerm] getName]]
    }
    insert_buffer -buffer_cell BUFx12f_ASAP7_75t_SL -load_pins $pins \
      -location [list [expr {double($driver_x) / $dbu}] [expr {double($driver_y) / $dbu}]] \
      -buffer_name reset_branch -net_name reset_branch
    incr split
  }
}

# The reset nets and their new branches, for the layer setting of the router's own hook
set ::pimc_reset_nets {}
foreach net $nets {
  lappend ::pimc_reset_nets [get_nets [$net getName]]
}
foreach net [$block getNets] {
  if {[string match reset_branch* [$net getName]]} {
    lappend ::pimc_reset_nets [get_nets [$net getName]]
  }
}
utl::report "Reset nets: [llength $nets] nets, $split branches buffered at their drivers"
