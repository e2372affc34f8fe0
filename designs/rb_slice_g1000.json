{
  "top": "rb_slice",
  "files": [
    "rtl/rb_pkg.sv",
    "rtl/rb_clock_gate.sv",
    "rtl/rb_sram_64x64.sv",
    "rtl/rb_sram_128x64.sv",
    "rtl/rb_fp32_add.sv",
    "rtl/rb_merge_bank.sv",
    "rtl/rb_merge_intake.sv",
    "rtl/rb_result_queue.sv",
    "rtl/rb_slice_in.sv",
    "rtl/rb_ptr_fifo.sv",
    "rtl/rb_diff.sv",
    "rtl/rb_cutter.sv",
    "rtl/rb_desc_seq.sv",
    "rtl/rb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "monza_rb_tb",
    "files": [
      "rtl/rb_reset_sync.sv",
      "rtl/rb_ingress.sv",
      "rtl/rb_dispatch.sv",
      "rtl/rb_spine.sv",
      "rtl/rb_collect.sv",
      "rtl/monza_rb.sv",
      "tb/bench_pkg.sv",
      "tb/pe_cluster.sv",
      "tb/monza_rb_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=light",
      "+test=reset",
      "+test=stripes",
      "+test=long",
      "+test=malformed",
      "+test=spacing",
      "+test=results",
      "+test=banks",
      "+test=corners",
      "+test=random"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/monza_rb_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rb_slice/config.mk",
    "sdc": [
      "constraints/rb_slice.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
