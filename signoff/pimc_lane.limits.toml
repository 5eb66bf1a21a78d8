# Dabchick-PIMC RLS lane: the specification's limits
kind = "block"
kit = "asap7"
cells = 50000                      # planned ceiling: twice the estimate of 25,000

[limits]
ir_drop_pct = 1.0                  # partition share of the 3% core budget

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 2.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 98.496 x 246.78 um, from the 54% utilization
max = 24307
