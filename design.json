{
  "top": "srm_top",
  "files": [
    "rtl/srm_pkg.sv",
    "rtl/srm_clock_gate.sv",
    "rtl/srm_sram_256x64.sv",
    "rtl/srm_regfile_64x64.sv",
    "rtl/srm_bf16_mul.sv",
    "rtl/srm_fp_prefix_add.sv",
    "rtl/srm_fp32_add.sv",
    "rtl/srm_merge_fifo.sv",
    "rtl/srm_merge_reg.sv",
    "rtl/srm_merge_leaf.sv",
    "rtl/srm_merge_node.sv",
    "rtl/srm_merge_partial.sv",
    "rtl/srm_merge_reduce.sv",
    "rtl/srm_merger.sv",
    "rtl/srm_sequencer.sv",
    "rtl/srm_fetcher.sv",
    "rtl/srm_bank.sv",
    "rtl/srm_tile.sv",
    "rtl/srm_sync.sv",
    "rtl/srm_bf16_round.sv",
    "rtl/srm_reset_sync.sv",
    "rtl/srm_ring.sv",
    "rtl/srm_dispatcher.sv",
    "rtl/srm_refill.sv",
    "rtl/srm_xbar_queue.sv",
    "rtl/srm_xbar_arbiter.sv",
    "rtl/srm_xbar.sv",
    "rtl/srm_collector_order.sv",
    "rtl/srm_collector_lane.sv",
    "rtl/srm_collector.sv",
    "rtl/srm_top.sv"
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
      "tb/srm_tb_model.sv",
      "tb/srm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=workload_refill",
      "+test=multipass",
      "+test=disjoint",
      "+test=random +verilator+rand+reset+2 +verilator+seed+11",
      "+test=boundary +verilator+rand+reset+2 +verilator+seed+12",
      "+test=fp",
      "+test=refill_race +verilator+rand+reset+2 +verilator+seed+13",
      "+test=reset +verilator+rand+reset+2 +verilator+seed+14",
      "+test=ring +verilator+rand+reset+2 +verilator+seed+15",
      "+test=reset_crossing",
      "+test=unsorted +verilator+rand+reset+2 +verilator+seed+16"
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