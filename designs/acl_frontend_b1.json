{
  "top": "acl_frontend",
  "files": [
    "build/b1/tree/rtl/acl_sync.sv",
    "build/b1/tree/rtl/acl_clock_gate.sv",
    "build/b1/tree/rtl/acl_frontend_count15.sv",
    "build/b1/tree/rtl/acl_frontend_popcount.sv",
    "build/b1/tree/rtl/acl_frontend_boundary_set.sv",
    "build/b1/tree/rtl/acl_frontend.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    }
  ],
  "reset": {
    "port": "rst_sync",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "acl_tb",
    "files": [
      "build/b1/tree/models/fakeram_256x64.sv",
      "build/b1/tree/models/fakeram7_128x64.sv",
      "build/b1/tree/rtl/acl_sram_256x64.sv",
      "build/b1/tree/rtl/acl_sram_128x64.sv",
      "build/b1/tree/rtl/acl_slice_select.sv",
      "build/b1/tree/rtl/acl_slice_priority.sv",
      "build/b1/tree/rtl/acl_slice_match.sv",
      "build/b1/tree/rtl/acl_slice_address.sv",
      "build/b1/tree/rtl/acl_slice_engine.sv",
      "build/b1/tree/rtl/acl_slice_config.sv",
      "build/b1/tree/rtl/acl_slice.sv",
      "build/b1/tree/rtl/acl_top_reset.sv",
      "build/b1/tree/rtl/acl_top_key.sv",
      "build/b1/tree/rtl/acl_top_result.sv",
      "build/b1/tree/rtl/acl_top_pt_stage.sv",
      "build/b1/tree/rtl/acl_top_registers.sv",
      "build/b1/tree/rtl/acl_top_config.sv",
      "build/b1/tree/rtl/acl_top_ring_stop.sv",
      "build/b1/tree/rtl/acl_top.sv",
      "build/b1/tree/tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/b1/tree/tests/cases_b1"
    ],
    "instance": "dut.u_frontend",
    "seconds": 40,
    "plusargs": [
      "+test=workload +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=commit +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=busy +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=epoch +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=ring +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=core_reset +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=ring_reset +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5 +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=registers +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=ring_slow +revision=b1 +cases=build/b1/tree/tests/cases_b1",
      "+test=swap_cancel +revision=b1 +cases=build/b1/tree/tests/cases_b1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/b1/tree/model/acl_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "build/b1/tree/flow/acl_frontend/config.mk",
    "sdc": [
      "build/b1/tree/constraints/acl_frontend.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
