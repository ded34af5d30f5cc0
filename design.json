{
  "top": "srm_top",
  "files": [
    "rtl/srm_pkg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srm_tb",
    "files": [
      "tb/srm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64",
    "srm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srm_top.mk",
    "sdc": [
      "constraints/srm_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_products_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}