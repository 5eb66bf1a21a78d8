# Top: timing repair on the built tree, with the top's hold cells
source [file join [file dirname [info script]] top_hold_cells.tcl]

# Forwarded clock one stage up the tree
# The tree builder takes the port buffer of core_clk_out as one more leaf sink, balanced
# with the registers, so the buffer and its wire to the pin came on top and the edge at the
# pin was 38 ps after the south-edge registers (flat-05). Its input moves to the net that
# feeds its leaf buffer, which takes the leaf stage out of the path.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set port_buffer [net_driver [[[ord::get_db_block] findBTerm core_clk_out] getNet]]
set leaf [net_driver [[$port_buffer findITerm A] getNet]]
if {$leaf eq "" || ![string match clkbuf* [$leaf getName]]} {
  utl::error FLW 951 "core_clk_out's buffer [$port_buffer getName] is not fed by a leaf of the tree"
}
set trunk [[$leaf findITerm A] getNet]
[$port_buffer findITerm A] disconnect
[$port_buffer findITerm A] connect $trunk
utl::report "core_clk_out: [$port_buffer getName] moved from [$leaf getName]'s output to [$trunk getName]"

# The meter's gated trees
# Tree buffers join no region, so those of the meter's sixteen gated clocks stood outside its
# fence, and their wide wires crossed its north edge in one column (run top-09). Each buffer
# that clocks only the meter joins it, and the detailed placement below takes it inside.
source [file join [file dirname [info script]] region_cells.tcl]
absorb_cone [[ord::get_db_block] findGroup meter] {^clk}

source [file join [file dirname [info script]] cts_repair.tcl]
