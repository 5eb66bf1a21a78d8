# Memory placement in a partition

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Memories in name order
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend memories [list [$inst getName] $inst]
  }
}
set memories [lsort -dictionary -index 0 $memories]
set count [llength $memories]

if {$count > 0} {
  set master [[lindex $memories 0 1] getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]

  # Origins on a 2.16 um grid keep the M4 pins on tracks and the edges on rows
  set grid 2.16
  set gap $grid
  set per_column [expr {int(($core_top - $core_bottom + $gap) / ($height + $gap))}]
  set columns [expr {($count + $per_column - 1) / $per_column}]
  if {$columns > 3} {
    utl::error FLW 901 "$count memories need $columns columns in a core of [expr {$core_top - $core_bottom}] um"
  }

  # Columns fill west, east, then middle. The west one is mirrored so that its pins face east.
  # Left edges sit on a 0.432 um grid, a common multiple of the site and the M5 pitch.
  set step 0.432
  set column_left [list \
    [expr {ceil($core_left / $step) * $step}] \
    [expr {floor(($core_right - $width) / $step) * $step}] \
    [expr {round(($core_left + $core_right - $width) / 2.0 / $step) * $step}]]
  set column_orient {MY R0 R0}

  set index 0
  for {set column 0} {$column < $columns} {incr column} {
    set in_column [expr {min($per_column, $count - $index)}]
    set stack [expr {$in_column * $height + ($in_column - 1) * $gap}]
    set bottom [expr {floor(($core_bottom + ($core_top - $core_bottom - $stack) / 2.0) / $grid) * $grid}]
    set left [lindex $column_left $column]
    for {set row 0} {$row < $in_column} {incr row} {
      set name [lindex $memories $index 0]
      set y [expr {$bottom + $row * ($height + $gap)}]
      place_macro -macro_name $name -location [list $left $y] -orientation [lindex $column_orient $column]
      [lindex $memories $index 1] setPlacementStatus LOCKED
      utl::report [format "Memory %s at (%.3f, %.3f) %s" $name $left $y [lindex $column_orient $column]]
      incr index
    }
  }
}
