{
  "top": "midships_stb",
  "files": [
    "rtl/stb_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/regfile_ram.sv",
    "rtl/recovery_ram.sv",
    "rtl/slot_array.sv",
    "rtl/store_write.sv",
    "rtl/load_pipe.sv",
    "rtl/record_array.sv",
    "rtl/store_check.sv",
    "rtl/commit.sv",
    "rtl/region_ctrl.sv",
    "rtl/event_counters.sv",
    "rtl/axi_regs.sv",
    "rtl/midships_stb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "cfg_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "midships_stb_tb",
    "files": [
      "model/stb_model_pkg.sv",
      "tb/midships_stb_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=forward",
      "+test=inversion",
      "+test=rollback",
      "+test=retire",
      "+test=commit",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/stb_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mem_ops_per_100_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}