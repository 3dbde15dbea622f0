{
  "top": "lpm_trie",
  "files": [
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x32.sv",
    "rtl/lpm_trie_level.sv",
    "rtl/lpm_trie_leaf.sv",
    "rtl/lpm_trie_backtrack.sv",
    "rtl/lpm_trie_write.sv",
    "rtl/lpm_trie.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.740,
      "target_ns": 0.740
    }
  ],
  "reset": {
    "port": "srst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "trie_tb",
    "files": [
      "tb/trie_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=chain",
      "+test=reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=random +seed=4",
      "+test=lone",
      "+test=position",
      "+test=position_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/lpm_trie_func.sdc"
    ]
  },
  "goal": {
    "figure": "setup_slack_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
