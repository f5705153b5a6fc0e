{
  "top": "acl_top",
  "files": [
    "rtl/acl_sync.sv",
    "rtl/acl_clock_gate.sv",
    "rtl/acl_sram_256x64.sv",
    "rtl/acl_sram_128x64.sv",
    "rtl/acl_slice_select.sv",
    "rtl/acl_slice_priority.sv",
    "rtl/acl_slice_match.sv",
    "rtl/acl_slice_address.sv",
    "rtl/acl_slice_engine.sv",
    "rtl/acl_slice_config.sv",
    "rtl/acl_slice.sv",
    "rtl/acl_frontend_count15.sv",
    "rtl/acl_frontend_popcount.sv",
    "rtl/acl_frontend_boundary_set.sv",
    "rtl/acl_frontend.sv",
    "rtl/acl_top_reset.sv",
    "rtl/acl_top_key.sv",
    "rtl/acl_top_result.sv",
    "rtl/acl_top_pt_stage.sv",
    "rtl/acl_top_registers.sv",
    "rtl/acl_top_config.sv",
    "rtl/acl_top_ring_stop.sv",
    "rtl/acl_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8888,
      "target_ns": 0.8888
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "acl_tb",
    "files": [
      "tb/acl_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=commit",
      "+test=busy",
      "+test=epoch",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+5",
      "+test=registers",
      "+test=ring_slow",
      "+test=swap_cancel"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/acl_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_128x64",
    "acl_slice",
    "acl_frontend"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acl_top_d2/config.mk",
    "sdc": [
      "constraints/acl_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
