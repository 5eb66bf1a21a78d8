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

# Core reset and lock logic in the middle of the north channel. Loss of lock comes from the PLL
# in the north-west corner and rst_n from the east edge, each within one core period of the
# reset synchronizer, whose output then reaches every partition's north edge. The APB and
# reference resets stay free, beside their own registers.
set lane_top 0
foreach lane [dict get $plan lanes] {
  lassign [dict get $plan $lane] x y width height
  set lane_top [expr {max($lane_top, $y + $height)}]
}
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set half_width [expr {round(30.0 * $dbu)}]
set region [odb::dbRegion_create $block clocking]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {$middle - $half_width}] [expr {round(($lane_top + 1.08) * $dbu)}] \
  [expr {$middle + $half_width}] [$core yMax]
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
utl::report "Clocking region: $members cells in the north channel around x = [expr {$middle / double($dbu)}] um"
