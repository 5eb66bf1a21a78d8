# Bump pads of the top's core supply
# With pins only where the M9 straps meet the die's edge, the middle of the lanes sat
# 17 mV (2.4%) below the pins at sign-off. The package lands a bump for each rail on a
# 48 um grid, so each rail gets a 16 um pad on every third of its M9 straps, every 48 um
# along it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m9 [[ord::get_db_tech] findLayer M9]
set pitch [expr {48 * $dbu}]
set pad [expr {16 * $dbu}]
set die [$block getDieArea]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    utl::error FLW 970 "No supply pin of $net_name to add bump pads to"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set straps [lsort -integer -index 1 [lsort -integer -index 0 $straps]]
  set pads 0
  set index 0
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$index % 3 == 1} {
      set horizontal [expr {$x1 - $x0 > $y1 - $y0}]
      set from [expr {$horizontal ? $x0 : $y0}]
      set to [expr {$horizontal ? $x1 : $y1}]
      for {set center [expr {$from + $pitch / 2}]} {$center + $pad / 2 <= $to} {incr center $pitch} {
        set bpin [odb::dbBPin_create $bterm]
        if {$horizontal} {
          odb::dbBox_create $bpin $m9 [expr {$center - $pad / 2}] $y0 [expr {$center + $pad / 2}] $y1
        } else {
          odb::dbBox_create $bpin $m9 $x0 [expr {$center - $pad / 2}] $x1 [expr {$center + $pad / 2}]
        }
        $bpin setPlacementStatus FIRM
        incr pads
      }
    }
    incr index
  }
  utl::report "Bump pads of $net_name: $pads on [llength $straps] M9 straps"
}
