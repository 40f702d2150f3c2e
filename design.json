{
  "top": "hermon_ccp",
  "files": [
    "rtl/ccp_sync.sv",
    "rtl/ccp_reset_sync.sv",
    "rtl/ccp_clock_gate.sv",
    "rtl/ccp_sram_256x64.sv",
    "rtl/ccp_rf_64x64.sv",
    "rtl/ccp_desc_fifo.sv",
    "rtl/ccp_unpack.sv",
    "rtl/ccp_regress.sv",
    "rtl/ccp_accum_lane.sv",
    "rtl/ccp_accum.sv",
    "rtl/ccp_recip_rom.sv",
    "rtl/ccp_solver_prog.sv",
    "rtl/ccp_solver_seq.sv",
    "rtl/ccp_solver.sv",
    "rtl/ccp_filter.sv",
    "rtl/ccp_ring.sv",
    "rtl/ccp_sched.sv",
    "rtl/hermon_ccp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.052,
      "target_ns": 1.052
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hermon_ccp_tb",
    "files": [
      "tb/hermon_ccp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=sizes",
      "+test=backpressure +seed=1",
      "+test=backpressure +seed=2",
      "+test=small",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=resets",
      "+test=handshake",
      "+test=ring_update",
      "+test=edges",
      "+test=malformed"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/ccp_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
