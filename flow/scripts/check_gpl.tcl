# Checks of the globally placed design

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults {}

# Every endpoint is timed
set endpoint_file $::env(REPORTS_DIR)/3_3_unconstrained.txt
check_setup -unconstrained_endpoints -verbose > $endpoint_file
set stream [open $endpoint_file]
set endpoint_text [read $stream]
close $stream
if {[regexp {There (is|are) ([0-9]+) unconstrained endpoint} $endpoint_text -> verb count]} {
  lappend faults "$count unconstrained endpoints, listed in $endpoint_file"
}

# Macros lie in the core, on the grid, in an orientation that their LEF allows, apart from each other
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro $name leaves the core"
  }
  lassign [$inst getLocation] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    lappend faults "macro $name is off the manufacturing grid"
  }
  set orient [$inst getOrient]
  set allowed {R0}
  if {[$master getSymmetryX]} { lappend allowed MX }
  if {[$master getSymmetryY]} { lappend allowed MY }
  if {[$master getSymmetryX] && [$master getSymmetryY]} { lappend allowed R180 }
  if {[$master getSymmetryR90]} { lappend allowed R90 R270 MXR90 MYR90 }
  if {$orient ni $allowed} {
    lappend faults "macro $name is $orient, which its LEF does not allow"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macros $name and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

# Every supply pin is on a supply net of its kind, and each grid is whole
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_supplies
      if {$open_supplies <= 10} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_supplies > 10} {
  lappend faults "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
      lappend faults "grid of [$net getName] is not whole: $message"
    }
  }
}

set result [open $::env(REPORTS_DIR)/3_3_checks.txt w]
foreach fault $faults {
  puts $result $fault
  utl::warn FLW 930 $fault
}
close $result
if {[llength $faults] > 0} {
  utl::error FLW 931 "[llength $faults] faults in the placed design"
}
utl::report "Placed design checks: no faults"
