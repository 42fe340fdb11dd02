{
  "top": "tdma_copy",
  "files": [
    "rtl/tdma_pkg.sv",
    "rtl/tdma_sram_64x256.sv",
    "rtl/tdma_rf_128x64.sv",
    "rtl/tdma_clock_gate.sv",
    "rtl/tdma_copy.sv",
    "rtl/tdma_copy_barrier.sv",
    "rtl/tdma_copy_chunks.sv",
    "rtl/tdma_copy_desc_cache.sv",
    "rtl/tdma_copy_free.sv",
    "rtl/tdma_copy_front.sv",
    "rtl/tdma_copy_intake.sv",
    "rtl/tdma_copy_issue.sv",
    "rtl/tdma_copy_mac.sv",
    "rtl/tdma_copy_merge.sv",
    "rtl/tdma_copy_rows.sv",
    "rtl/tdma_copy_rr.sv",
    "rtl/tdma_copy_sched.sv",
    "rtl/tdma_copy_setup.sv",
    "rtl/tdma_copy_staging.sv",
    "rtl/tdma_copy_track.sv",
    "rtl/tdma_copy_walker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tdma_tb",
    "files": [
      "rtl/tdma_cluster.sv",
      "rtl/tdma_spine_ahb.sv",
      "rtl/tdma_spine_arb.sv",
      "rtl/tdma_spine_group.sv",
      "rtl/tdma_spine_intake.sv",
      "rtl/tdma_spine_mcast.sv",
      "rtl/tdma_spine_regs.sv",
      "rtl/tdma_spine_reset.sv",
      "rtl/tdma_spine_router.sv",
      "rtl/tdma_spine_rr.sv",
      "rtl/tdma_sync.sv",
      "tb/tdma_tb_pkg.sv",
      "tb/tdma_ref_model.sv",
      "tb/tdma_net_model.sv",
      "tb/tdma_core_model.sv",
      "tb/tdma_ahb_master.sv",
      "tb/tdma_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_part0",
    "plusargs": [
      "+test=workload",
      "+test=rate",
      "+test=random +seed=1",
      "+test=credits +seed=2",
      "+test=im2col",
      "+test=bounds",
      "+test=reload",
      "+test=errors",
      "+test=clk_reset",
      "+test=hclk_reset",
      "+test=pool",
      "+test=streams"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/tdma_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tdma_copy/config.mk",
    "sdc": [
      "constraints/tdma_copy_func.sdc"
    ]
  },
  "goal": {
    "figure": "mcast_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
