{
  "top": "pimc_lane",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_sram.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_mux.sv",
    "rtl/lane/*.sv",
    "rtl/pimc_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "pimc_tb",
    "files": [
      "rtl/top/*.sv",
      "rtl/ref/*.sv",
      "rtl/pimc_ref.sv",
      "rtl/pimc_pll.sv",
      "rtl/pimc_top.sv",
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb_edge_sample.sv",
      "tb/pimc_tb_monitor.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=align +seed=2",
      "+test=gate +seed=3",
      "+test=backpressure +seed=4",
      "+test=spacing +seed=5",
      "+test=core_reset +seed=6",
      "+test=lock +seed=7",
      "+test=init +seed=8",
      "+test=registers +seed=10",
      "+test=apb_reset +seed=11",
      "+test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_lane/config.mk",
    "sdc": [
      "constraints/pimc_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "core_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
