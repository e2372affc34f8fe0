{
  "top": "rb_slice",
  "files": [
    "build/f0/rtl/rb_pkg.sv",
    "build/f0/rtl/rb_clock_gate.sv",
    "build/f0/rtl/rb_sram_64x64.sv",
    "build/f0/rtl/rb_sram_128x64.sv",
    "build/f0/rtl/rb_fp32_add.sv",
    "build/f0/rtl/rb_merge_bank.sv",
    "build/f0/rtl/rb_merge_intake.sv",
    "build/f0/rtl/rb_result_queue.sv",
    "build/f0/rtl/rb_slice_in.sv",
    "build/f0/rtl/rb_ptr_fifo.sv",
    "build/f0/rtl/rb_diff.sv",
    "build/f0/rtl/rb_cutter.sv",
    "build/f0/rtl/rb_desc_seq.sv",
    "build/f0/rtl/rb_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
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
      "build/f0/rtl/rb_reset_sync.sv",
      "build/f0/rtl/rb_ingress.sv",
      "build/f0/rtl/rb_dispatch.sv",
      "build/f0/rtl/rb_spine.sv",
      "build/f0/rtl/rb_collect.sv",
      "build/f0/rtl/monza_rb.sv",
      "build/f0/tb/bench_pkg.sv",
      "build/f0/tb/pe_cluster.sv",
      "build/f0/tb/monza_rb_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/f0/tb/vectors"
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
