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
    "top": "tb_lane",
    "files": [
      "tests/lane/tb_lane.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+case=tests/cases/lane_workload +measure",
      "+case=tests/cases/lane_basic",
      "+case=tests/cases/lane_limits",
      "+case=tests/cases/lane_random",
      "+case=tests/cases/lane_single_prb",
      "+case=tests/cases/lane_wrap",
      "+case=tests/cases/lane_revisit",
      "+case=tests/cases/lane_init_visit",
      "+case=tests/cases/lane_lambda_change",
      "+case=tests/cases/lane_init_p0"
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
