{
  "top": "twe_top",
  "files": [
    "rtl/twe_clock_gate.sv",
    "rtl/twe_core_reset.sv",
    "rtl/twe_doc_stage.sv",
    "rtl/twe_loader.sv",
    "rtl/twe_mbist.sv",
    "rtl/twe_regs.sv",
    "rtl/twe_score.sv",
    "rtl/twe_sram_256x128.sv",
    "rtl/twe_sram_256x32.sv",
    "rtl/twe_sram_256x64.sv",
    "rtl/twe_stream_rx.sv",
    "rtl/twe_sync.sv",
    "rtl/twe_top.sv",
    "rtl/twe_top_link.sv",
    "rtl/twe_top_ps_queue.sv",
    "rtl/twe_walker.sv",
    "rtl/twe_walker_refill.sv",
    "rtl/twe_walker_slots.sv",
    "rtl/twe_walker_step.sv",
    "rtl/twe_walker_threads.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "twe_tb",
    "files": [
      "tb/twe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist",
      "+test=reset_core",
      "+test=reset_cfg",
      "+test=forests",
      "+test=tags",
      "+test=bank0",
      "+test=binary64",
      "+test=stream",
      "+test=loop",
      "+test=regs"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/twe_score.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "fakeram7_256x32",
    "twe_walker"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/twe_top/config.mk",
    "sdc": [
      "constraints/twe_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_document",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
