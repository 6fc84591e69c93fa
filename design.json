{
  "top": "tempest_fbuf",
  "files": [
    "rtl/fbuf_pkg.sv",
    "rtl/fbuf_reset_sync.sv",
    "rtl/fbuf_clock_gate.sv",
    "rtl/fbuf_bank_ram.sv",
    "rtl/fbuf_tag_ram.sv",
    "rtl/fbuf_queue_ram.sv",
    "rtl/fbuf_scoreboard.sv",
    "rtl/fbuf_lane.sv",
    "rtl/fbuf_intake.sv",
    "rtl/fbuf_splitter.sv",
    "rtl/fbuf_tags.sv",
    "rtl/fbuf_fill.sv",
    "rtl/fbuf_regs.sv",
    "rtl/tempest_fbuf.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    },
    {
      "port": "axil_clk",
      "period_ns": 1.418,
      "target_ns": 1.418
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axil_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fbuf_tb",
    "files": [
      "tb/fbuf_ref.sv",
      "tb/fbuf_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=ooo_errors",
      "+test=hub",
      "+test=short_lists",
      "+test=lane_disable",
      "+test=shrink_race",
      "+test=regs",
      "+test=resets",
      "+test=ooo_errors +seed=2",
      "+test=shrink_race +seed=2",
      "+test=resets +seed=2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "tb/fbuf_ref.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lane_edges_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
