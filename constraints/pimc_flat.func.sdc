# pimc_top in mode func with its partitions flat, read after the top's file (ps, fF)

# Forwarded core clock
# The neighbors launch and capture the south-edge buses on core_clk_out, so its edge at
# the pin is the reference of every budget below. The clock starts on the PLL's output
# pin, as core_clk does, and reaches the port through the tree.
create_generated_clock -name core_clk_out -source [get_pins u_pll/clk_out] -divide_by 1 [get_ports core_clk_out]
set_propagated_clock [get_clocks core_clk_out]
set_clock_uncertainty -setup 30 [get_clocks core_clk_out]
set_clock_uncertainty -hold 10 [get_clocks core_clk_out]

# Basis interface
set basis_inputs [get_ports {basis_in_valid basis_in_first basis_in_symbol[*] basis_in_data[*]}]
set_input_delay -clock core_clk_out -max 550 $basis_inputs
set_input_delay -clock core_clk_out -min 0 $basis_inputs
set_output_delay -clock core_clk_out -max 550 [get_ports basis_in_ready]
set_output_delay -clock core_clk_out -min 0 [get_ports basis_in_ready]

# Uplink in
set ul_in_inputs [get_ports {ul_in_valid ul_in_data[*] ul_in_symbol[*] ul_in_prb[*]}]
set_input_delay -clock core_clk_out -max 400 $ul_in_inputs
set_input_delay -clock core_clk_out -min 0 $ul_in_inputs
set_output_delay -clock core_clk_out -max 400 [get_ports ul_in_ready]
set_output_delay -clock core_clk_out -min 0 [get_ports ul_in_ready]

# Uplink out
set ul_out_outputs [get_ports {ul_out_valid ul_out_data[*] ul_out_symbol[*] ul_out_prb[*]}]
set_output_delay -clock core_clk_out -max 450 $ul_out_outputs
set_output_delay -clock core_clk_out -min 0 $ul_out_outputs
set_input_delay -clock core_clk_out -max 450 [get_ports ul_out_ready]
set_input_delay -clock core_clk_out -min 0 [get_ports ul_out_ready]

# Window of the forwarded clock
# As in the top's file, the rising edge of core_clk_out must lie within 50 ps of the mean
# clock arrival of its registers (-max 920, -min 60). Here the mean is taken over the
# registers that sample or drive the south-edge ports, and the reference is the one of
# them nearest that mean (register_times and register_at_mean come from the flat timing
# script).
set south_registers [concat \
  [get_fanout -from [concat $basis_inputs $ul_in_inputs [get_ports ul_out_ready]] -endpoints_only -only_cells] \
  [get_fanin -to [concat [get_ports {basis_in_ready ul_in_ready}] $ul_out_outputs] -startpoints_only -only_cells]]
set south_reference [register_at_mean [register_times core_clk $south_registers]]
set_output_delay -clock core_clk -reference_pin $south_reference -max 920 [get_ports core_clk_out]
set_output_delay -clock core_clk -reference_pin $south_reference -min 60 [get_ports core_clk_out]

# The same window for the flat script's own check against the mean of those registers,
# each credited with the tree that it shares with the port: 50 ps before (60 - 10 of hold
# uncertainty) and 50 ps after (1000 - 920 - 30 of setup uncertainty)
set core_clk_out_window {50 50}
