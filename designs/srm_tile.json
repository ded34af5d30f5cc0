{
  "top": "srm_tile",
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
    "rtl/srm_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0667,
      "target_ns": 1.0667
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "srm_tb",
    "files": [
      "rtl/srm_sync.sv",
      "rtl/srm_bf16_round.sv",
      "rtl/srm_reset_sync.sv",
      "rtl/srm_ring.sv",
      "rtl/srm_dispatcher.sv",
      "rtl/srm_refill.sv",
      "rtl/srm_xbar_queue.sv",
      "rtl/srm_xbar_arbiter.sv",
      "rtl/srm_xbar.sv",
      "rtl/srm_collector_lane.sv",
      "rtl/srm_collector.sv",
      "rtl/srm_top.sv",
      "tb/srm_tb_model.sv",
      "tb/srm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=workload_refill",
      "+test=multipass",
      "+test=disjoint",
      "+test=random",
      "+test=boundary",
      "+test=fp",
      "+test=refill_race",
      "+test=reset",
      "+test=ring"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/srm_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/srm_tile.mk",
    "sdc": [
      "constraints/srm_tile.func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}