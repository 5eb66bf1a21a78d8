{
  "top": "pimc_top",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_sram.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_mux.sv",
    "rtl/top/*.sv",
    "rtl/ref/*.sv",
    "rtl/pimc_ref.sv",
    "rtl/lane/*.sv",
    "rtl/pimc_lane.sv",
    "rtl/pimc_pll.sv",
    "rtl/pimc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ref_clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "pclk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "test_clk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pimc_tb",
    "files": [
      "tb/pimc_tb_pkg.sv",
      "tb/pimc_tb_edge_sample.sv",
      "tb/pimc_tb_monitor.sv",
      "tb/pimc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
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
      "+test=window +seed=13",
      "+test=apb_reset +seed=11",
      "+test=reset_min +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x128",
    "pimc_pll",
    "pimc_ref",
    "pimc_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_top/config.mk",
    "sdc": [
      "constraints/pimc_top.func.sdc"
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
