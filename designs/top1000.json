{
  "top": "cls_top",
  "files": [
    "rtl/cls_pkg.sv",
    "rtl/cls_clock_gate.sv",
    "rtl/cls_sync.sv",
    "rtl/cls_ram_256x64.sv",
    "rtl/cls_regfile_128x64.sv",
    "rtl/cls_ram_64x28.sv",
    "rtl/cls_ingress.sv",
    "rtl/cls_header_buffer.sv",
    "rtl/cls_hash.sv",
    "rtl/cls_exact_match.sv",
    "rtl/cls_program_memory.sv",
    "rtl/cls_crossbar.sv",
    "rtl/cls_pu.sv",
    "rtl/cls_result.sv",
    "rtl/cls_slice_config.sv",
    "rtl/cls_slice.sv",
    "rtl/cls_merge.sv",
    "rtl/cls_action_counters.sv",
    "rtl/cls_timestamp.sv",
    "rtl/cls_apb_slave.sv",
    "rtl/cls_config_engine.sv",
    "rtl/cls_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cls_top_tb",
    "files": [
      "model/cls_model_pkg.sv",
      "model/cls_top_model_pkg.sv",
      "tb/cls_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=counters",
      "+test=core_reset +pclk_ns=10.07",
      "+test=early_end +pclk_ns=10.37",
      "+test=apb_reset +pclk_ns=9.93",
      "+test=pause +pclk_ns=9.95",
      "+test=rules +pclk_ns=9.95",
      "+test=framing",
      "+test=random +seed=1",
      "+test=random +seed=2 +pclk_ns=10.05",
      "+test=random +seed=3 +pclk_ns=9.95"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cls_model_pkg.sv",
  "macros": [
    {
      "name": "cls_slice",
      "model": "rtl/cls_slice.sv"
    },
    {
      "name": "fakeram_256x64",
      "model": "sim/fakeram_256x64.sv"
    },
    {
      "name": "fakeregfile_128x64",
      "model": "sim/fakeregfile_128x64.sv"
    },
    {
      "name": "fakeram7_64x28",
      "model": "sim/fakeram7_64x28.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top_flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mheaders_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
