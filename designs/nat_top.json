{
  "top": "nat_top",
  "files": [
    "rtl/nat_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_register.sv",
    "rtl/slice_tcp.sv",
    "rtl/slice_expiry.sv",
    "rtl/slice_pipe.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_counters.sv",
    "rtl/nat_slice.sv",
    "rtl/reset_sync.sv",
    "rtl/nat_timebase.sv",
    "rtl/nat_regs.sv",
    "rtl/nat_fifo.sv",
    "rtl/nat_ingress.sv",
    "rtl/nat_recirc.sv",
    "rtl/nat_crossbar.sv",
    "rtl/nat_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.666,
      "target_ns": 1.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "nat_tb",
    "files": [
      "tb/nat_model_pkg.sv",
      "tb/nat_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=latency",
      "+test=virus",
      "+test=hairpin",
      "+test=pending",
      "+test=recirculation",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=backpressure",
      "+test=registers",
      "+test=directed"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/nat_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "nat_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/nat_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_verdicts_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
