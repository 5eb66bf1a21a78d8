include = "signoff/pimc_ref.limits.toml"
design = "designs/pimc_ref.json"

# The layout stage whose DEF the checks read: -D stage=3_place for a placed database
[vars]
stage = "6_final"

[files]
synth = "build/synth/pimc_ref/synth.v"
def = "build/flow/pimc_ref/results/$stage.def"
gds = "build/flow/pimc_ref/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc_ref.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_ref.shift.sdc"]

# Port budgets of the partition, derived in the constraints document
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.010, 0.600]
output_ns = [-0.030, 0.600]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.010, 4.000]
output_ns = [-0.030, 4.000]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeram_256x128"

# The top's bench runs the PLL on its model
[[macro]]
name = "pimc_pll"
lef = "views/pimc_pll.lef"
lib = { slow = "views/pimc_pll_ss.lib", typical = "views/pimc_pll_tt.lib", fast = "views/pimc_pll_ff.lib" }
model = ["tb/pimc_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the three chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its clock and its registered reset from the top, whose test muxes and reset blocking read test_mode, so nothing inside it switches in test, and the port keeps the partitions' test pins alike"
