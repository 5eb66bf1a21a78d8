# Core clock root beside the PLL
# The placer drew the core clock mux to the test clock's port on the east edge and the root
# clock gate to the middle of the north channel, so the core clock crossed the die twice,
# about 700 um, before its tree began (run top-07: 1.07 ns to the registers' mean at SS).
# Every port path then lost 10% of that to OCV. The mux and the gates that it drives go
# beside the PLL's output, clear of its keep-out, with the few registers that the mux clocks
# directly, and detailed placement legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set output [$pll findITerm clk_out]
set pll_box [$pll getBBox]
set pin_box [$output getBBox]
set x [expr {[$pll_box xMax] + int(($::env(PIMC_PLL_KEEP_OUT) + 0.5) * $dbu)}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

set roots {}
foreach iterm [[$output getNet] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $pll && ![[$inst getMaster] isBlock] && $inst ni $roots} {
    lappend roots $inst
  }
}
if {[llength $roots] != 1} {
  utl::error FLW 954 "The PLL's output should feed one clock mux, and feeds [llength $roots] cells"
}
set mux [lindex $roots 0]
$mux setLocation $x $y
$mux setPlacementStatus PLACED
utl::report "Core clock mux [$mux getName] placed at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"

# Gates first, then registers, in rows of ten eastward and northward from the mux
set step [[$mux getMaster] getWidth]
set sinks {}
foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
  set sink [$iterm getInst]
  if {$sink eq $mux || ![$iterm isInputSignal]} {
    continue
  }
  if {[string match ICG* [[$sink getMaster] getName]]} {
    set sinks [linsert $sinks 0 $sink]
  } elseif {[[$sink getMaster] isSequential]} {
    lappend sinks $sink
  }
}
set row_height [[$mux getMaster] getHeight]
set index 0
foreach sink $sinks {
  set column [expr {$index % 10}]
  set row [expr {$index / 10}]
  $sink setLocation [expr {$x + $step + $dbu + $column * 3 * $dbu}] [expr {$y + $row * 2 * $row_height}]
  $sink setPlacementStatus PLACED
  incr index
}
utl::report "[llength $sinks] gates and registers of the mux's output placed beside it"
