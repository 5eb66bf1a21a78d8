# Pin plan of each level

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]

# Port names in bit order, so that bus bits stay together
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

# Items are glob patterns, or bus[high:low] for a range of bits, taken from low to high
proc ports_in_order {items} {
  set names {}
  foreach item $items {
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $item -> bus high low]} {
      set matched {}
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend matched "$bus\[$bit\]"
      }
    } else {
      set matched [ports_matching $item]
    }
    foreach name $matched {
      if {[lsearch -exact $names $name] < 0} {
        lappend names $name
      }
    }
  }
  return $names
}

# Spreads pins evenly over one edge between two coordinates, on the layer's tracks
proc place_edge {edge names from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_left [expr {[$die xMin] / double($dbu)}]
  set die_right [expr {[$die xMax] / double($dbu)}]
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set die_top [expr {[$die yMax] / double($dbu)}]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  if {$edge eq "south" || $edge eq "north"} {
    set layer $::env(PIMC_PIN_LAYER_VERTICAL)
    set size {0.024 0.192}
  } else {
    set layer $::env(PIMC_PIN_LAYER_HORIZONTAL)
    set size {0.192 0.024}
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set pitch [expr {[$tech_layer getPitch] / 1000.0}]
  set offset [expr {[$tech_layer getOffset] / 1000.0}]
  set step [expr {($to - $from) / double($count)}]
  if {$count > 1 && $step < 2 * $pitch} {
    utl::error FLW 902 "$count pins do not fit on the $edge edge between $from and $to"
  }
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $along $die_bottom] }
      north { set location [list $along $die_top] }
      west { set location [list $die_left $along] }
      east { set location [list $die_right $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set inset 2.0
set south_from [expr {$die_left + $inset}]
set south_to [expr {$die_right - $inset}]
set middle [expr {($die_left + $die_right) / 2.0}]

switch $::env(DESIGN_NAME) {
  pimc_lane {
    # Antenna 2k in and out, the regressor and tags, antenna 2k+1 in and out
    set south [ports_in_order {
      ul_in_data[31:0] ul_out_data[31:0]
      frame ul_in_valid ul_in_symbol* ul_in_prb*
      rgr_valid rgr_adapt rgr_shift* rgr_data*
      ul_out_valid ul_out_symbol* ul_out_prb*
      ul_in_data[63:32] ul_out_data[63:32]
    }]
    place_edge south $south $south_from $south_to

    set north_west [ports_in_order {cfg_* stat_* rst_n}]
    set north_east [ports_in_order {test_mode scan_en scan_in* scan_out*}]
    place_edge north $north_west $south_from [expr {$middle - 1.0}]
    place_edge north clk [expr {$middle - 0.5}] [expr {$middle + 0.5}]
    place_edge north $north_east [expr {$middle + 1.0}] $south_to
  }
  pimc_ref {
    # Basis in at the west end, admission in the middle, regressor out at the east end
    set south_west [ports_in_order {basis_data* basis_first basis_symbol* basis_valid basis_credit}]
    set south_middle [ports_in_order {frame adm_*}]
    set south_east [ports_in_order {rgr_data* rgr_shift* rgr_adapt rgr_valid}]
    set third [expr {($south_to - $south_from) / 3.0}]
    place_edge south $south_west $south_from [expr {$south_from + 1.2 * $third}]
    place_edge south $south_middle [expr {$south_from + 1.2 * $third}] [expr {$south_from + 1.6 * $third}]
    place_edge south $south_east [expr {$south_from + 1.6 * $third}] $south_to

    set north_west [ports_in_order {cfg_* stat_* rst_n}]
    set north_east [ports_in_order {test_mode scan_en scan_in* scan_out*}]
    place_edge north $north_west $south_from [expr {$middle - 1.0}]
    place_edge north clk [expr {$middle - 0.5}] [expr {$middle + 0.5}]
    place_edge north $north_east [expr {$middle + 1.0}] $south_to
  }
  pimc_top {
    source [file join [file dirname [info script]] top_plan.tcl]
    set plan [top_plan]

    # South edge: the basis bus under the reference partition, each antenna's UL in and out
    # under its own lane, and the handshakes, tags and forwarded clock under the east column
    lassign [dict get $plan [dict get $plan reference]] x y width height
    place_edge south [ports_in_order {basis_in_data[127:0] basis_in_first basis_in_symbol* basis_in_valid basis_in_ready}] \
      $x [expr {$x + $width}]
    set lane_index 0
    foreach lane [dict get $plan lanes] {
      lassign [dict get $plan $lane] x y width height
      set half [expr {$x + $width / 2.0}]
      foreach antenna [list [expr {2 * $lane_index}] [expr {2 * $lane_index + 1}]] from [list $x $half] to [list $half [expr {$x + $width}]] {
        set low [expr {32 * $antenna}]
        set high [expr {$low + 31}]
        place_edge south [ports_in_order [list "ul_in_data\[$high:$low\]" "ul_out_data\[$high:$low\]"]] $from $to
      }
      incr lane_index
    }
    lassign [dict get $plan east] x y width height
    set handshakes [ports_in_order {ul_in_valid ul_in_ready ul_in_symbol* ul_in_prb* ul_out_valid ul_out_ready ul_out_symbol* ul_out_prb* core_clk_out}]
    place_edge south $handshakes $x [expr {$die_right - $inset}]

    # East edge: APB, clocks and resets, test and scan, from the south
    set strip_top [expr {$y + $::env(PIMC_STRIP_HEIGHT)}]
    place_edge east [ports_in_order {apb_* pclk presetn rst_n test_clk test_mode scan_en scan_in* scan_out*}] \
      $strip_top [expr {$die_top - $inset}]

    # North edge: ref_clk straight above the PLL's reference pin
    set pll [$block findInst [dict get $plan pll]]
    lassign [dict get $plan [dict get $plan pll]] x y width height
    set reference_pin [[[$pll getMaster] findMTerm ref_clk] getBBox]
    set pin_x [expr {$x + ([$reference_pin xMin] + [$reference_pin xMax]) / 2.0 / $dbu}]
    place_edge north ref_clk [expr {$pin_x - 0.024}] [expr {$pin_x + 0.024}]
  }
}

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    utl::error FLW 903 "Port [$bterm getName] has no place in the pin plan"
  }
}
