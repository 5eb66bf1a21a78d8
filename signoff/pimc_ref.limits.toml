# Dabchick-PIMC reference partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 38000                      # planned ceiling: twice the estimate of 19,000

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
figure = "die_area_um2"            # outline at RTL freeze: 84.456 x 210.06 um, from the 52% utilization
max = 17741
