# Clock tree set-up

# Clock wires on M5
# The platform's clock estimate is about 51 ohm/um, where the tree's M5 wires have 19.
set_wire_rc -clock -layer M5

# Memory clock pins off the tree
# The tree builder puts macros on a tree of their own, which then arrives apart from the
# registers that talk to them. The pins are joined to the register tree after it is built.
set block [ord::get_db_block]
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}
set ::lane_memory_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] in $clock_nets && [$iterm isInputSignal]} {
      lappend ::lane_memory_clocks $iterm
      $iterm disconnect
      utl::report "Memory clock [$inst getName]/[[$iterm getMTerm] getName] held off the tree"
    }
  }
}
