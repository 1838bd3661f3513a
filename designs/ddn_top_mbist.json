{
  "top": "ddn_top",
  "files": [
    "build/eco/crossing/src/rtl/ddn_pkg.sv",
    "build/eco/crossing/src/rtl/common/*.sv",
    "build/eco/crossing/src/rtl/tile/*.sv",
    "build/eco/crossing/src/rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.5,
      "target_ns": 7.5
    },
    {
      "port": "hclk",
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
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ddn_tb",
    "files": [
      "build/eco/crossing/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/crossing/src/tests/cases"
    ],
    "plusargs": [
      "+test=workload +cases=build/eco/crossing/src/tests/cases",
      "+test=short +seed=2 +cases=build/eco/crossing/src/tests/cases",
      "+test=edges +seed=3 +cases=build/eco/crossing/src/tests/cases",
      "+test=rows +seed=4 +cases=build/eco/crossing/src/tests/cases",
      "+test=temporal +seed=5 +cases=build/eco/crossing/src/tests/cases",
      "+test=protocol +seed=6 +cases=build/eco/crossing/src/tests/cases",
      "+test=resets +seed=7 +cases=build/eco/crossing/src/tests/cases",
      "+test=reset_min +seed=8 +cases=build/eco/crossing/src/tests/cases",
      "+test=ties +seed=9 +cases=build/eco/crossing/src/tests/cases",
      "+test=registers +seed=10 +cases=build/eco/crossing/src/tests/cases",
      "+test=gate +seed=11 +cases=build/eco/crossing/src/tests/cases",
      "+test=gate_stream +seed=12 +cases=build/eco/crossing/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddn_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "ddn_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/mbist/config.mk",
    "sdc": [
      "constraints/ddn_top_mbist.sdc"
    ]
  },
  "goal": {
    "figure": "bench_frame_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
