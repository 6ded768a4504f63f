{
  "top": "dateline_top",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "s_axil_aclk",
      "period_ns": 1.875,
      "target_ns": 1.875
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "dateline_top_tb",
    "files": [
      "tb/top/dateline_top_tb.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload +test=workload",
      "+case=short_tiles",
      "+case=frames",
      "+case=framing",
      "+case=errors +stall=30",
      "+case=all_bypass +stall=20",
      "+case=core_reset",
      "+case=axil_reset +reset_phase=1",
      "+case=tables",
      "+case=core_reset +reset_phase=1 +probe=core",
      "+case=axil_reset +probe=axil +start=random +seed=2",
      "+case=short_tiles +reset_phase=1 +probe=both +start=random +seed=3"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rans.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "dateline_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/dateline_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gsymbols_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
