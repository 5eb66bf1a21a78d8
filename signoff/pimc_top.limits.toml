# Dabchick-PIMC top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 20000                      # planned ceiling: twice the estimate of 10,000 of its own

[limits]
ir_drop_pct = 2.0                  # top share of the 3% core budget; also the PLL supply's 2%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.pimc_pll = 6.3            # 9 mA at 0.7 V; the SRAMs count in their partitions

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ref_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "apb_clk"
modes = ["func", "shift"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "basis_in_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "ul_in_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ul_out_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.6]

[[goal]]
figure = "bench_cycles_per_beat"   # FIGURE cycles_per_beat from the sustained workload run
max = 48

[[goal]]
figure = "die_area_um2"            # 2:1 outline around the partitions at RTL freeze: 560 x 280 um
max = 156800
