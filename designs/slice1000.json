{
  "top": "cls_slice",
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
    "rtl/cls_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cls_slice_tb",
    "files": [
      "model/cls_model_pkg.sv",
      "tb/cls_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=rules",
      "+test=bounds",
      "+test=pause",
      "+test=reset",
      "+test=framing",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/cls_model_pkg.sv",
  "macros": [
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
    "config": "flow/slice/config.mk",
    "sdc": [
      "constraints/slice_flow.sdc"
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
