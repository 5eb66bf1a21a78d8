# Static drop on the PLL's supply plus the rise on its ground, against 2% of the supply

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PIMC_PLL_DB)

# M8 and M9 as the top's final report takes them, since the platform gives them no resistance
source [file join [file dirname [info script]] finish_top_layers.tcl]

set block [ord::get_db_block]
set out $::env(REPORTS_DIR)
set corner [lindex $::env(CORNERS) 0]
set supply_volts 0.7
set limit_pct 2.0

proc fail {message} {
  puts "FAIL pll_supply: $message"
  exit 1
}

# The PLL's draw, as the specification's limits give it
set limits [open $::env(PIMC_LIMITS)]
set text [read $limits]
close $limits
if {![regexp -line {^macro_mw\.pimc_pll\s*=\s*([0-9.]+)} $text -> pll_mw]} {
  fail "no macro_mw.pimc_pll in $::env(PIMC_LIMITS)"
}
if {[info exists ::env(PIMC_PLL_MW)]} {
  set pll_mw $::env(PIMC_PLL_MW)
}

set plls {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pimc_pll"} {
    lappend plls [$inst getName]
  }
}
if {[llength $plls] != 1} {
  fail "[llength $plls] PLL instances in $::env(PIMC_PLL_DB)"
}
set pll [lindex $plls 0]

set_pdnsim_net_voltage -net VDD_PLL -voltage $supply_volts -corner $corner
set_pdnsim_net_voltage -net VSS_PLL -voltage 0 -corner $corner
set_pdnsim_inst_power -inst $pll -power [expr {$pll_mw / 1000.0}] -corner $corner

# Feed points: the bumps land on the nets' block pins, which cover the PLL's own M9 straps.
# Each pin is tiled with squares of its width, which is how the sign-off feeds a net at its pins.
proc pin_sources {net_name volts file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "no net $net_name"
  }
  set stream [open $file w]
  set points 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x0 [expr {double([$box xMin]) / $dbu}]
        set y0 [expr {double([$box yMin]) / $dbu}]
        set x1 [expr {double([$box xMax]) / $dbu}]
        set y1 [expr {double([$box yMax]) / $dbu}]
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        set columns [expr {int(ceil(($x1 - $x0) / $size - 1e-6))}]
        set rows [expr {int(ceil(($y1 - $y0) / $size - 1e-6))}]
        for {set column 0} {$column < $columns} {incr column} {
          for {set row 0} {$row < $rows} {incr row} {
            set x [expr {min($x0 + $size * ($column + 0.5), $x1 - $size / 2)}]
            set y [expr {min($y0 + $size * ($row + 0.5), $y1 - $size / 2)}]
            puts $stream [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
            incr points
          }
        }
      }
    }
  }
  close $stream
  if {$points == 0} {
    fail "$net_name has no block pin to feed it"
  }
  return $points
}

proc pll_pin_voltage {net_name file} {
  set stream [open $file]
  set voltage {}
  foreach line [split [read $stream] "\n"] {
    set fields [split $line ,]
    if {[lindex $fields 1] eq $net_name} {
      lappend voltage [string trim [lindex $fields 5]]
    }
  }
  close $stream
  if {[llength $voltage] == 0} {
    fail "no voltage of the PLL's $net_name pin in $file"
  }
  return $voltage
}

set figures {}
foreach {net_name volts} [list VDD_PLL $supply_volts VSS_PLL 0] {
  set key [string tolower $net_name]
  if {[info exists ::env(PIMC_PLL_SOURCES_$net_name)]} {
    set sources $::env(PIMC_PLL_SOURCES_$net_name)
    set points "given"
  } else {
    set sources $out/$key.vsrc
    set points [pin_sources $net_name $volts $sources]
  }
  if {[catch {analyze_power_grid -net $net_name -corner $corner -vsrc $sources \
                -voltage_file $out/$key.voltage.csv -error_file $out/$key.errors.txt} message]} {
    fail "analyze_power_grid on $net_name failed: $message"
  }
  set voltages [pll_pin_voltage $net_name $out/$key.voltage.csv]
  if {$net_name eq "VDD_PLL"} {
    set shift [expr {$supply_volts - [tcl::mathfunc::min {*}$voltages]}]
  } else {
    set shift [expr {[tcl::mathfunc::max {*}$voltages] - 0.0}]
  }
  dict set figures $net_name $shift
  puts [format "  %s: %s feed points (%s), %.3f mV at the PLL's pin" $net_name $points $sources [expr {$shift * 1000}]]
}

set drop [dict get $figures VDD_PLL]
set rise [dict get $figures VSS_PLL]
set total_pct [expr {100.0 * ($drop + $rise) / $supply_volts}]
set verdict [expr {$total_pct <= $limit_pct ? "PASS" : "FAIL"}]
set line [format "%s pll_supply: VDD_PLL drop %.3f mV (%.3f%%) + VSS_PLL rise %.3f mV (%.3f%%) = %.3f%% of %.2f V at %.1f mW, at most %.0f%%" \
  $verdict [expr {$drop * 1000}] [expr {100.0 * $drop / $supply_volts}] [expr {$rise * 1000}] \
  [expr {100.0 * $rise / $supply_volts}] $total_pct $supply_volts $pll_mw $limit_pct]
set summary [open $out/pll_supply.txt w]
puts $summary "database $::env(PIMC_PLL_DB)"
puts $summary $line
close $summary
puts $line
if {$verdict ne "PASS"} {
  exit 1
}
