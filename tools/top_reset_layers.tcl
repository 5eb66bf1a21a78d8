# The top's core reset nets keep to M4 to M7 (the router's own command)
set_net_routing -layers M4-M7 $::pimc_reset_nets
