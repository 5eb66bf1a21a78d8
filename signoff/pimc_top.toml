include = "signoff/pimc_top.limits.toml"
design = "designs/pimc_top.json"

# The layout stage whose DEF the checks read: -D stage=3_place for a placed database
[vars]
stage = "6_final"

[files]
synth = "build/synth/pimc_top/synth.v"
def = "build/flow/pimc_top/results/$stage.def"
gds = "build/flow/pimc_top/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pimc_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pimc_top.shift.sdc"]

# Port environment and the forwarded clock's window, derived in the constraints document
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "core_clk_out"
modes = ["func"]
output_ns = [0.060, 0.920]

[[timing.port]]
name = "core_clk_out"
modes = ["shift"]
output_ns = [0.060, 4.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "pimc_pll"
lef = "views/pimc_pll.lef"
lib = { slow = "views/pimc_pll_ss.lib", typical = "views/pimc_pll_tt.lib", fast = "views/pimc_pll_ff.lib" }
model = ["tb/pimc_pll_model.sv"]

# The partitions' views give each M6 supply strap in pieces, one for each M5 strap that feeds
# it, because the IR analysis feeds a block's current into the middle of each pin shape
# (the floorplan document's power grid section). The layout reads the same pins as whole straps.
[[macro]]
name = "pimc_ref"
lef = "build/flow/pimc_ref/abstract/pimc_ref_supply_pieces.lef"
gds = "build/flow/pimc_ref/results/6_final.gds"
lib = { slow = "build/flow/pimc_ref/abstract/pimc_ref_slow.lib", typical = "build/flow/pimc_ref/abstract/pimc_ref_typical.lib", fast = "build/flow/pimc_ref/abstract/pimc_ref_fast.lib" }

[[macro]]
name = "pimc_lane"
lef = "build/flow/pimc_lane/abstract/pimc_lane_supply_pieces.lef"
gds = "build/flow/pimc_lane/results/6_final.gds"
lib = { slow = "build/flow/pimc_lane/abstract/pimc_lane_slow.lib", typical = "build/flow/pimc_lane/abstract/pimc_lane_typical.lib", fast = "build/flow/pimc_lane/abstract/pimc_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the top's four chains and the partitions' segments after global placement"

# Resets and asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted at once and released by its synchronizer in the core clock"

[[crossing]]
scheme = "reset"
from = ["presetn"]
modes = ["func"]
reason = "APB and reference reset pin, released by one synchronizer in each of the two clocks"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll/lock"]
reason = "PLL lock is asynchronous and passes a two-flop synchronizer in each domain that reads it"

[[crossing]]
scheme = "reset"
from = ["u_pll/lock"]
modes = ["func"]
reason = "loss of lock asserts the core reset at once, through the core reset synchronizer"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is sampled only in shift, and in func scan_en holds every scan mux of the partitions on D"

# Handshakes between the core, APB and reference clocks
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.init_request", "u_regs.pll_request", "u_regs.snapshot_seen",
        "u_regs.u_core.config_acknowledge", "u_regs.u_core.init_acknowledge", "u_regs.u_core.snapshot_request",
        "u_regs.u_ref_end.pll_seen"]
reason = "toggles of the request and acknowledge handshakes, each taken by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_core.armed", "u_regs.u_core.cfg_loaded", "u_regs.u_core.init_busy"]
reason = "core status levels read over APB through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "configuration words held on the APB side and loaded by the core or reference side when its synchronized request toggles"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_*"]
reason = "meter snapshots held by the core and copied into the APB shadow registers when the synchronized snapshot request toggles"
