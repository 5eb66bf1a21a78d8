# Top blocks: partitions and PLL where the plan puts them, and the PLL's keep-out

source [file join [file dirname [info script]] top_plan.tcl]
set plan [top_plan]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach name [concat [dict get $plan reference] [dict get $plan lanes] [dict get $plan pll]] {
  lassign [dict get $plan $name] x y width height
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [$block findInst $name] setPlacementStatus LOCKED
  utl::report [format "Block %s at (%.3f, %.3f), %.3f x %.3f um" $name $x $y $width $height]
}

# No cells within the keep-out: a placement blockage, and no rows there for taps or fill
lassign [dict get $plan [dict get $plan pll]] x y width height
set keep_out $::env(PIMC_PLL_KEEP_OUT)
set halo [list [expr {round(($x - $keep_out) * $dbu)}] [expr {round(($y - $keep_out) * $dbu)}] \
  [expr {round(($x + $width + $keep_out) * $dbu)}] [expr {round(($y + $height + $keep_out) * $dbu)}]]
odb::dbBlockage_create $block {*}$halo
utl::report "PLL keep-out [lmap value $halo {expr {$value / double($dbu)}}]"

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $halo 1] || [$box yMin] >= [lindex $halo 3] || [$box xMax] <= [lindex $halo 0] || [$box xMin] >= [lindex $halo 2]} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set right_start [expr {int(ceil(double([lindex $halo 2]) / $site_width)) * $site_width}]
  set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
  set left_sites [expr {([lindex $halo 0] - [$box xMin]) / $site_width}]
  set row_y [$box yMin]
  set row_x [$box xMin]
  odb::dbRow_destroy $row
  if {$left_sites >= 4} {
    odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  }
  if {$right_sites >= 4} {
    odb::dbRow_create $block ${name}_east $site $right_start $row_y $orient HORIZONTAL $right_sites $site_width
  }
}

# No signal wire over the PLL on any layer. The blockage stops short of the edge so that
# the router still reaches the PLL's own pins there.
set inset [expr {round(0.25 * $dbu)}]
set pll_box [list [expr {round($x * $dbu) + $inset}] [expr {round($y * $dbu) + $inset}] \
  [expr {round(($x + $width) * $dbu) - $inset}] [expr {round(($y + $height) * $dbu) - $inset}]]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$pll_box
  }
}

# Each partition's north pins (reset, configuration and status) get their top registers in
# the channel straight above them, so that every such path is short and the long way from the
# registers block is taken by the stage before. u_ref's north edge lies under the PLL's
# keep-out, so its registers stand east of the keep-out, above u_ref. Regions are fences, so
# each spans only its pins.
proc pin_registers {partition net toward_driver} {
  set found {}
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {$inst eq $partition || [$other isOutputSignal] != $toward_driver} {
      continue
    }
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend found $inst
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal]} {
        lappend inputs $term
      }
    }
    if {[llength $inputs] != 1 || ![string match {INV*} [$master getName]] && ![string match {BUF*} [$master getName]]} {
      continue
    }
    set through [expr {$toward_driver ? [[lindex $inputs 0] getNet] : [[$inst findITerm Y] getNet]}]
    foreach term [$through getITerms] {
      set next [$term getInst]
      if {$next ne $inst && [$term isOutputSignal] == $toward_driver && [[$next getMaster] isSequential]} {
        lappend found $next
      }
    }
  }
  return $found
}

set core [$block getCoreArea]
set pin_spans {}
lassign [dict get $plan [dict get $plan pll]] pll_x pll_y pll_width pll_height
foreach name [concat [dict get $plan reference] [dict get $plan lanes]] {
  lassign [dict get $plan $name] x y width height
  set partition [$block findInst $name]
  set top_edge [expr {round(($y + $height) * $dbu)}]
  set registers {}
  set pins_left [expr {round(($x + $width) * $dbu)}]
  set pins_right [expr {round($x * $dbu)}]
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getBBox] yMax] < $top_edge - round(0.5 * $dbu)} {
      continue
    }
    # The register that drives an input pin, or the one that an output pin drives, seen
    # through the inverter that the kit's inverting flops put beside it.
    set found [pin_registers $partition $net [$iterm isInputSignal]]
    if {[llength $found] > 0} {
      lappend registers {*}$found
      set pins_left [expr {min($pins_left, [[$iterm getBBox] xMin])}]
      set pins_right [expr {max($pins_right, [[$iterm getBBox] xMax])}]
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 944 "No registers at the north pins of $name"
  }

  # The region is a fence, so it spans only the pins, 2 um either side, and the lowest
  # 3.24 um of the channel, and leaves the rest of the channel to other cells.
  set margin [expr {round(2.0 * $dbu)}]
  set left [expr {max($pins_left - $margin, round($x * $dbu))}]
  set right [expr {min($pins_right + $margin, round(($x + $width) * $dbu))}]
  set bottom [expr {$top_edge + round(1.08 * $dbu)}]
  set top [expr {$bottom + round(3.24 * $dbu)}]
  if {$name eq [dict get $plan reference]} {
    set left [expr {round(($pll_x + $pll_width + $keep_out) * $dbu)}]
    set right [expr {$left + round(25.0 * $dbu)}]
    set top [expr {$bottom + round(12.0 * $dbu)}]
  } else {
    lappend pin_spans [list $left $right]
  }
  set region [odb::dbRegion_create $block ${name}_north]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $left $bottom $right $top
  set group [odb::dbGroup_create $region ${name}_north]
  foreach register [lsort -unique $registers] {
    $group addInst $register
  }
  utl::report [format "Region %s_north: %d registers, x %.2f to %.2f um" $name [llength [lsort -unique $registers]] \
    [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]
}

# Core reset and lock logic in the middle of the north channel. Loss of lock comes from the PLL
# in the north-west corner and rst_n from the east edge, each within one core period of the
# reset synchronizer. It stands between the pin registers of the two middle lanes. The APB and
# reference resets stay free, beside their own registers.
set lane_top 0
foreach lane [dict get $plan lanes] {
  lassign [dict get $plan $lane] x y width height
  set lane_top [expr {max($lane_top, $y + $height)}]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set left [expr {$middle - round(30.0 * $dbu)}]
set right [expr {$middle + round(30.0 * $dbu)}]
foreach span $pin_spans {
  lassign $span span_left span_right
  if {$span_right <= $middle} {
    set left [expr {max($left, $span_right + round(1.0 * $dbu))}]
  } elseif {$span_left >= $middle} {
    set right [expr {min($right, $span_left - round(1.0 * $dbu))}]
  } else {
    utl::error FLW 945 "Lane pin registers cover the middle of the north channel"
  }
}
set region [odb::dbRegion_create $block clocking]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $left [expr {round(($lane_top + 1.08) * $dbu)}] $right [$core yMax]
set group [odb::dbGroup_create $region clocking]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match u_clocking.* $name] || [string match scan_mux_u_clocking.* $name]} {
    if {![string match *u_apb_reset_sync* $name] && ![string match *u_ref_reset_sync* $name]} {
      $group addInst $inst
      incr members
    }
  }
}
utl::report [format "Clocking region: %d cells in the north channel, x %.2f to %.2f um" $members \
  [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]

# The meter's 16 accumulators share one adder, whose sum and read mux reach every one of them
# in a cycle. We keep the meter in the south-east corner of the east column, beside the end
# of the meter bus, so that the snapshot and shadow registers above it cannot spread it over
# the column's height. The initialization sequencer stays in the south strip beside the
# admission control, so its paths to the frame counter and the beat count are short.
proc fence {block name box patterns} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    utl::error FLW 946 "No cells for the region $name"
  }
  utl::report [format "Region %s: %d cells in %s um" $name $members [lmap value $box {format %.2f [expr {$value / double([$block getDbUnitsPerMicron])}]}]]
  return $group
}

source [file join [file dirname [info script]] region_cells.tcl]

lassign [dict get $plan strip] strip_x strip_y strip_width strip_height
lassign [dict get $plan east] east_x east_y east_width east_height
fence $block meter [list [expr {round(($east_x + 1.08) * $dbu)}] [expr {round($east_y * $dbu)}] \
  [expr {round(($east_x + $east_width) * $dbu)}] [expr {round(($east_y + $::env(PIMC_METER_HEIGHT)) * $dbu)}]] \
  {u_meter.* scan_mux_u_meter.*}

lassign [dict get $plan [lindex [dict get $plan lanes] end]] lane_x lane_y lane_width lane_height
fence $block sequencer [list [expr {round($lane_x * $dbu)}] [expr {round($strip_y * $dbu)}] \
  [expr {round(($lane_x + 40.0) * $dbu)}] [expr {round(($strip_y + $strip_height) * $dbu)}]] \
  {u_init.* scan_mux_u_init.*}

# u_ref's configuration crosses the die from the registers block in the east column to its
# pin registers west of the PLL keep-out. The placer kept the first of its two registers
# beside the source, which left about 430 um for the second cycle, so we fence that stage
# into the north channel above the pin registers of u_lane2, about halfway along.
lassign [lindex $pin_spans 2] span_left span_right
fence $block ref_config [list $span_left [expr {round(($lane_top + 4.32) * $dbu)}] $span_right [$core yMax]] \
  {ref_config_mid*}

# Synthesis names the logic between registers afresh, so a fence by name holds a group's
# registers but not the gates that feed only them. Those are kept out of the fence: the
# meter's adders piled up outside its north edge with every net crossing it, and the
# inverter before the root clock gate's enable stood 50 to 100 um east of the clocking
# region, which cost that gating check 18 ps (run top-09).
foreach name {meter clocking sequencer} {
  absorb_cone [$block findGroup $name] {^(_[0-9]+_|remap[0-9]+)$}
}

