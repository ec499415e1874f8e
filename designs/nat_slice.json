{
  "top": "nat_slice",
  "files": [
    "rtl/nat_pkg.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/slice_tcp.sv",
    "rtl/slice_expiry.sv",
    "rtl/slice_pipe.sv",
    "rtl/slice_sweep.sv",
    "rtl/slice_counters.sv",
    "rtl/nat_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "nat_tb",
    "files": [
      "rtl/reset_sync.sv",
      "rtl/nat_timebase.sv",
      "rtl/nat_regs.sv",
      "rtl/gated_register.sv",
      "rtl/nat_fifo.sv",
      "rtl/nat_ingress.sv",
      "rtl/nat_recirc.sv",
      "rtl/nat_crossbar.sv",
      "rtl/nat_top.sv",
      "tb/nat_model_pkg.sv",
      "tb/nat_tb.sv"
    ],
    "inc": [],
    "instance": "dut.g_slice[0].u_slice",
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
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/nat_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
