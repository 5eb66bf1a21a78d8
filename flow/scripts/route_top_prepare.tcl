# Top: global routing set-up, with the top's hold cells for the repair after it
source [file join [file dirname [info script]] top_hold_cells.tcl]
source [file join [file dirname [info script]] route_prepare.tcl]

# M2 in the south strip
# The strip's 674 port registers and the slices use 75 to 100% of M2 over long stretches, and
# the last track of global-route overflow on the lanes' new layouts was one M2 edge there, one
# over its adjusted capacity with free tracks left, at a place that moved with each netlist
# (run top-13). Keeping 10% of M2 rather than 15% gives the router that track, and detailed
# routing finishes with no violations.
set_global_routing_layer_adjustment M2 0.10

# Estimates from the extraction rules, so that the stage's repairs see the tree's wide trunk as
# the routed top's extraction does, and hold padding only where an end misses the margin
# (tools/estimate_rules.tcl, tools/hold_repair.tcl; run top-10)
source [file join [file dirname [info script]] ../../tools/estimate_rules.tcl]
source [file join [file dirname [info script]] ../../tools/hold_repair.tcl]

# Partitions' clock pins without the tree's wide rule
# A partition's clock pin is a 24 nm M5 shape at its north edge, inside the gcell row that the
# block's edge cuts, where one track or two are left. The wide wire of the tree's rule took
# three there and left global routing over (run top-09). The last net to each pin is short,
# so it takes the default rule.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      utl::report "Clock net [$net getName] to [$inst getName]/[[$iterm getMTerm] getName] takes the default rule"
    }
  }
}
