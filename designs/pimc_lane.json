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
      "+test=workload",
      "+test=align",
      "+test=gate",
      "+test=backpressure",
      "+test=spacing",
      "+test=core_reset",
      "+test=lock",
      "+test=init",
      "+test=wrap",
      "+test=registers"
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
