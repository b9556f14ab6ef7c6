{
  "top": "attn_cluster",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "attn_cluster_tb",
    "files": [
      "tb/attn_port_checks.sv",
      "tb/attn_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=sustained",
      "+test=idle",
      "+test=one_partition",
      "+test=patterns",
      "+test=backpressure",
      "+test=resets",
      "+test=mbist",
      "+test=errors",
      "+test=commit_fills",
      "+test=mbist_fault +fault_macro=u_seg0.u_bank_array.gen_bank[2],u_seg3.u_bank_array.gen_bank[5],u_query_buffer.u_high,u_output_buffer.u_low +fault_word=77 +fault_bit=41 +fault_value=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/attn_model.py",
  "macros": [
    "fakeram_256x64",
    "attn_segment"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/attn_cluster/config.tcl",
    "sdc": [
      "constraints/attn_cluster.func.sdc"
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
