{
  "top": "attn_segment",
  "files": [
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/segment_*.sv",
    "rtl/attn_segment.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "attn_cluster_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/reset_sync.sv",
      "rtl/cluster_*.sv",
      "rtl/attn_cluster.sv",
      "tb/attn_port_checks.sv",
      "tb/attn_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "instance": "dut.u_seg0",
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=one_partition",
      "+test=patterns",
      "+test=backpressure",
      "+test=resets",
      "+test=mbist",
      "+test=errors"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_segment/config.tcl",
    "sdc": [
      "constraints/attn_segment.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "An Access-Pattern-Aware On-Chip Vector Memory System with Automatic Loading for SIMD Architectures"
    ]
  }
}
