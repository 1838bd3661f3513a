{
  "top": "ddn_tile",
  "files": [
    "build/eco/fast/src/rtl/ddn_pkg.sv",
    "build/eco/fast/src/rtl/common/*.sv",
    "build/eco/fast/src/rtl/tile/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.666,
      "target_ns": 6.666
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ddn_tb",
    "files": [
      "build/eco/fast/src/rtl/top/*.sv",
      "build/eco/fast/src/tb/*.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/fast/src/tests/cases"
    ],
    "instance": "dut.strip[0].tile",
    "plusargs": [
      "+test=workload +cases=build/eco/fast/src/tests/cases",
      "+test=short +seed=2 +cases=build/eco/fast/src/tests/cases",
      "+test=edges +seed=3 +cases=build/eco/fast/src/tests/cases",
      "+test=rows +seed=4 +cases=build/eco/fast/src/tests/cases",
      "+test=temporal +seed=5 +cases=build/eco/fast/src/tests/cases",
      "+test=protocol +seed=6 +cases=build/eco/fast/src/tests/cases",
      "+test=resets +seed=7 +cases=build/eco/fast/src/tests/cases",
      "+test=reset_min +seed=8 +cases=build/eco/fast/src/tests/cases",
      "+test=ties +seed=9 +cases=build/eco/fast/src/tests/cases",
      "+test=registers +seed=10 +cases=build/eco/fast/src/tests/cases"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/ddn_model.py",
  "macros": [
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/fast/tile.mk",
    "sdc": [
      "constraints/ddn_tile_150.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
