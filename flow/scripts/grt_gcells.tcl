# Gcells of a globally routed database at their capacity, per layer, outside the blocks and
# their row halos: the congestion that the router's overflow total leaves out (run top-12).
# GCELLS_DB names the database and GCELLS_OUT the report.

read_db $::env(GCELLS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
set xs [$grid getGridX]
set ys [$grid getGridY]
set halo [expr {round(2.16 * [$block getDbUnitsPerMicron])}]

set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
proc in_block {x y} {
  foreach box $::boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

set cells {}
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    if {![in_block [lindex $xs $i] [lindex $ys $j]]} {
      lappend cells [list $i $j]
    }
  }
}

set out [open $::env(GCELLS_OUT) w]
puts $out "database $::env(GCELLS_DB)"
puts $out "gcells outside the blocks and their halos: [llength $cells]"
puts $out [format "%-6s %10s %10s %8s %10s" layer capacity usage full within_1]
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set capacity 0
  set usage 0
  set full($name) {}
  set near 0
  foreach cell $cells {
    lassign $cell i j
    set c [$grid getCapacity $layer $i $j]
    set u [$grid getUsage $layer $i $j]
    set capacity [expr {$capacity + $c}]
    set usage [expr {$usage + $u}]
    if {$c > 0 && $u >= $c} {
      lappend full($name) "$i,$j"
    }
    if {$c > 0 && $u >= $c - 1} {
      incr near
    }
  }
  puts $out [format "%-6s %10.0f %10.0f %8d %10d" $name $capacity $usage [llength $full($name)] $near]
}
set both 0
foreach cell $full(M5) {
  set m5($cell) 1
}
foreach cell $full(M3) {
  if {[info exists m5($cell)]} {
    incr both
  }
}
puts $out "gcells with M3 and M5 both full: $both"
close $out
