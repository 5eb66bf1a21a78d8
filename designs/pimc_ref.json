{
  "top": "pimc_ref",
  "files": [
    "rtl/pimc_pkg.sv",
    "rtl/pimc_sram.sv",
    "rtl/pimc_clock_gate.sv",
    "rtl/pimc_sync.sv",
    "rtl/pimc_reset_sync.sv",
    "rtl/pimc_clock_mux.sv",
    "rtl/ref/*.sv",
    "rtl/pimc_ref.sv"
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
    "top": "tb_ref",
    "files": [
      "tests/ref/tb_ref.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "defines": [
      "REF_NO_PORT_LOG"
    ],
    "plusargs": [
      "+case=tests/cases/ref_workload +check +measure",
      "+case=tests/cases/ref_record_reuse +check",
      "+case=tests/cases/ref_random_1 +check",
      "+case=tests/cases/ref_credit_edge +check",
      "+case=tests/cases/ref_gate_large +check",
      "+case=tests/cases/ref_rearm_marker_late +check",
      "+case=tests/cases/ref_reset_regressor +check",
      "+case=tests/cases/ref_ring_wrap +check",
      "+case=tests/cases/ref_basis_jump +check",
      "+case=tests/cases/ref_free_offset_1400 +check",
      "+case=tests/cases/ref_free_back +check",
      "+case=tests/cases/ref_jump_wrap +check"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/pimc_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pimc_ref/config.mk",
    "sdc": [
      "constraints/pimc_ref.func.sdc"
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
