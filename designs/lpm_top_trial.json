{
  "top": "lpm_top",
  "files": [
    "build/lpm_top_trial/src/rtl/lpm_sync.sv",
    "build/lpm_top_trial/src/rtl/lpm_clock_gate.sv",
    "build/lpm_top_trial/src/rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_trie_level.sv",
    "rtl/lpm_trie_leaf.sv",
    "rtl/lpm_trie_backtrack.sv",
    "rtl/lpm_trie_write.sv",
    "rtl/lpm_trie.sv",
    "build/lpm_top_trial/src/rtl/lpm_stream_enable.sv",
    "build/lpm_top_trial/src/rtl/lpm_root_stage.sv",
    "build/lpm_top_trial/src/rtl/lpm_return_stage.sv",
    "build/lpm_top_trial/src/rtl/lpm_update_engine.sv",
    "build/lpm_top_trial/src/rtl/lpm_revision_bit.sv",
    "build/lpm_top_trial/src/rtl/lpm_ahb_slave.sv",
    "build/lpm_top_trial/src/rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.740,
      "target_ns": 0.740
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=updates",
      "+test=guard",
      "+test=same_copy",
      "+test=one_stream",
      "+test=timeout",
      "+test=withdraw",
      "+test=sparse",
      "+test=lookup_reset",
      "+test=ahb_reset",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "lpm_trie",
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 4.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
