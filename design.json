{
  "top": "ksch",
  "files": [
    "rtl/ksch_sync.sv",
    "rtl/ksch_reset_sync.sv",
    "rtl/ksch_clock_gate.sv",
    "rtl/ksch_late_select.sv",
    "rtl/ksch_ram_128x64.sv",
    "rtl/ksch_ram_64x64.sv",
    "rtl/ksch_cfg.sv",
    "rtl/ksch_bank.sv",
    "rtl/ksch_issue.sv",
    "rtl/ksch_queue.sv",
    "rtl/ksch_port.sv",
    "rtl/ksch_wdata.sv",
    "rtl/ksch_rdata.sv",
    "rtl/ksch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk0",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "rx_clk1",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ksch_tb",
    "files": [
      "model/ksch_model_pkg.sv",
      "tb/ksch_tb_pkg.sv",
      "tb/ksch_tb_phy.sv",
      "tb/ksch_tb_port.sv",
      "tb/ksch_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=backpressure",
      "+test=classes",
      "+test=registers",
      "+test=refresh",
      "+test=core_reset",
      "+test=lane_reset",
      "+test=all_resets",
      "+test=latency",
      "+test=turnaround",
      "+test=murphi"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/ksch_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/ksch_func.sdc",
      "constraints/ksch_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_read_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
