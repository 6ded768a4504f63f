{
  "top": "dateline_lane",
  "files": [
    "rtl/common/*.sv",
    "rtl/lane/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dateline_lane_tb",
    "files": [
      "tb/lane/dateline_lane_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/lane"
    ],
    "seconds": 10,
    "plusargs": [
      "+case=basic +test=workload",
      "+case=bypass_edges",
      "+case=all_bypass",
      "+case=zero_words",
      "+case=mixed",
      "+case=mixed +grant=random +seed=1",
      "+case=mixed +grant=random +seed=2",
      "+case=mixed +grant=random +seed=3",
      "+case=all_bypass +grant=slow",
      "+case=mixed +grant=slow",
      "+case=mixed +reset_mid=1",
      "+case=mixed +reset_mid=5"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rans.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "flow/sdc/dateline_lane.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_latency_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
