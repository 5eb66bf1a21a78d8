# Forwarded clock fed one stage above the leaves
# The tree builder takes the port buffer of core_clk_out for one more sink at the registers'
# depth, so the buffer and its wire to the pin came after a leaf buffer, and the edge at the
# pin came 32.7 ps after the mean of the south-edge port registers at SS (flat timing on the
# top of release 1.0). Fed from the leaf's own input net, the port buffer takes the place of
# a leaf buffer.
set block [ord::get_db_block]
set port_net [[$block findBTerm core_clk_out] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  utl::error FLW 975 "core_clk_out has no port buffer"
}
set buffer_input [$port_buffer findITerm A]
set leaf_net [$buffer_input getNet]
set leaf_buffer ""
foreach iterm [$leaf_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set leaf_buffer [$iterm getInst]
  }
}
if {$leaf_buffer eq "" || ![string match clkbuf_* [$leaf_buffer getName]]} {
  utl::error FLW 976 "the port buffer of core_clk_out is not fed by a tree buffer"
}
set parent_net [[$leaf_buffer findITerm A] getNet]
$buffer_input disconnect
$buffer_input connect $parent_net
utl::report "core_clk_out: [$port_buffer getName] moved from [$leaf_net getName] to [$parent_net getName]"
