{
  "top": "cmcu",
  "files": [
    "rtl/*.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "mclk",
      "period_ns": 8.146,
      "target_ns": 8.146
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "mrst_n",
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
    "top": "cmcu_tb",
    "files": [
      "tb/cmcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ahb +seed=2",
      "+test=config +seed=3",
      "+test=phase +seed=4",
      "+test=gaps +seed=5",
      "+test=holds +seed=6",
      "+test=monitor +seed=7",
      "+test=resets +seed=8",
      "+test=forwarded +seed=9",
      "+test=windows +seed=10"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cmcu_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/cmcu_func.sdc",
      "constraints/cmcu_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
