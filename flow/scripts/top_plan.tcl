# Top floorplan from the blocks' sizes

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-9) * $grid}]
}

proc block_size {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Returns a dict of block name -> {x y width height}, and the spans of the strip and the east
# column. The strip runs along the south edge, the reference partition and the four lanes stand
# on it from west to east, the PLL is in the north-west corner above the reference partition,
# and the east column takes what is left beside the last lane.
proc top_plan {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_left [expr {[$core xMin] / double($dbu)}]
  set core_right [expr {[$core xMax] / double($dbu)}]
  set core_bottom [expr {[$core yMin] / double($dbu)}]
  set core_top [expr {[$core yMax] / double($dbu)}]

  set lanes {}
  set reference ""
  set pll ""
  foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
      pimc_lane { lappend lanes [list [$inst getName] $inst] }
      pimc_ref { set reference $inst }
      pimc_pll { set pll $inst }
    }
  }
  set lanes [lsort -dictionary -index 0 $lanes]
  if {[llength $lanes] != 4 || $reference eq "" || $pll eq ""} {
    utl::error FLW 940 "The top needs four lanes, a reference partition and a PLL"
  }

  # Blocks stand on a 0.432 um grid in x (sites and M5 tracks) and 2.16 um in y (rows and M4 tracks)
  set x_grid 0.432
  set y_grid 2.16
  set channel $::env(PIMC_CHANNEL)
  set strip_top [expr {$core_bottom + $::env(PIMC_STRIP_HEIGHT)}]
  set row_bottom [snap_up [expr {$strip_top + 1.08}] $y_grid]

  set plan [dict create]
  lassign [block_size $pll] pll_width pll_height
  # The PLL's reference pin on M5 sits on the 0.048 um grid of its own view, while the top's
  # M5 tracks start 0.012 um in, so the router found no access to it. We move the PLL east by
  # that offset to put the pin on a track.
  set pll_x [expr {[snap_up $core_left $x_grid] + 0.012}]
  set pll_y [snap_down [expr {$core_top - $pll_height}] $y_grid]
  dict set plan [$pll getName] [list $pll_x $pll_y $pll_width $pll_height]

  lassign [block_size $reference] width height
  set x [snap_up $core_left $x_grid]
  dict set plan [$reference getName] [list $x $row_bottom $width $height]
  if {$row_bottom + $height > $pll_y - $::env(PIMC_PLL_KEEP_OUT)} {
    utl::error FLW 941 "The reference partition reaches into the PLL keep-out"
  }
  set x [snap_up [expr {$x + $width + $channel}] $x_grid]

  foreach lane $lanes {
    lassign [block_size [lindex $lane 1]] width height
    dict set plan [lindex $lane 0] [list $x $row_bottom $width $height]
    if {$row_bottom + $height > $core_top - 6.0} {
      utl::error FLW 942 "Lane [lindex $lane 0] leaves no north channel"
    }
    set x [snap_up [expr {$x + $width + $channel}] $x_grid]
  }

  set east_left $x
  if {$core_right - $east_left < $::env(PIMC_EAST_COLUMN)} {
    utl::error FLW 943 "The east column is [expr {$core_right - $east_left}] um wide, under $::env(PIMC_EAST_COLUMN) um"
  }
  dict set plan strip [list $core_left $core_bottom [expr {$core_right - $core_left}] $::env(PIMC_STRIP_HEIGHT)]
  dict set plan east [list $east_left $core_bottom [expr {$core_right - $east_left}] [expr {$core_top - $core_bottom}]]
  dict set plan lanes [lmap lane $lanes {lindex $lane 0}]
  dict set plan reference [$reference getName]
  dict set plan pll [$pll getName]
  return $plan
}
