# Core outline from the netlist's cell area and the utilization target

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
  set site [$library findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc master_area {master dbu} {
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Cell and macro area, with the scan flops that replace the plain ones
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master $dbu]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive vt]} {
    set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
    set scan_area [expr {$scan_area + [master_area $scan_master $dbu] - $area}]
  } elseif {[regexp {^DFFASRHQNx1_ASAP7_75t_(.*)$} $name -> vt]} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster "AO22x1_ASAP7_75t_$vt"] $dbu]}]
  }
}

if {[info exists ::env(PIMC_DIE_HEIGHT)]} {
  # The top is a 2:1 die whose height the blocks' heights set
  set die_height $::env(PIMC_DIE_HEIGHT)
  set die_width [expr {2.0 * $die_height}]
  set margin $::env(PIMC_CORE_MARGIN)
  set height [expr {floor(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set width [expr {floor(($die_width - 2 * $margin) / $site_width) * $site_width}]
  set growth 1.0
} else {
  # A partition's height is fixed by the top's floorplan, and its width follows from the area
  set growth $::env(PIMC_GROWTH)
  set target [expr {$::env(PIMC_UTILIZATION) / 100.0}]
  set needed [expr {(($cell_area + $scan_area) * $growth + $macro_area) / $target}]
  set height $::env(PIMC_CORE_HEIGHT)
  set width [expr {ceil($needed / $height / ($site_width * 4)) * $site_width * 4}]
  if {[info exists ::env(PIMC_CORE_WIDTH)]} {
    utl::report [format "Outline: the area asks for a core %.3f um wide, the frozen outline gives %.3f" \
      $width $::env(PIMC_CORE_WIDTH)]
    set width $::env(PIMC_CORE_WIDTH)
  }
  set margin $::env(PIMC_CORE_MARGIN)
  set die_width [expr {$width + 2 * $margin}]
  set die_height [expr {$height + 2 * $margin}]
}

utl::report "Outline: cells [format %.1f $cell_area] um2, scan [format %.1f $scan_area] um2,\
  macros [format %.1f $macro_area] um2, growth $growth"
utl::report "Outline: core [format %.3f $width] x [format %.3f $height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]"

set outline_file [open $::env(REPORTS_DIR)/outline.txt w]
puts $outline_file "cell_area_um2 [format %.3f $cell_area]"
puts $outline_file "scan_area_um2 [format %.3f $scan_area]"
puts $outline_file "macro_area_um2 [format %.3f $macro_area]"
puts $outline_file "core_width_um [format %.3f $width]"
puts $outline_file "core_height_um [format %.3f $height]"
puts $outline_file "die_area $::env(DIE_AREA)"
puts $outline_file "core_area $::env(CORE_AREA)"
close $outline_file
