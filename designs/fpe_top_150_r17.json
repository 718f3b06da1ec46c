{
  "top": "fpe_top",
  "files": [
    "build/r17_150/src/rtl/fpe_bf16_to_fix.sv",
    "build/r17_150/src/rtl/fpe_clock_gate.sv",
    "build/r17_150/src/rtl/fpe_prefix_adder.sv",
    "build/r17_150/src/rtl/fpe_accum.sv",
    "build/r17_150/src/rtl/fpe_bf16_add_align.sv",
    "build/r17_150/src/rtl/fpe_bf16_add_round.sv",
    "build/r17_150/src/rtl/fpe_bf16_mul.sv",
    "build/r17_150/src/rtl/fpe_combine.sv",
    "build/r17_150/src/rtl/fpe_delay_line.sv",
    "build/r17_150/src/rtl/fpe_fix_to_bf16.sv",
    "build/r17_150/src/rtl/fpe_displace.sv",
    "build/r17_150/src/rtl/fpe_quad.sv",
    "build/r17_150/src/rtl/fpe_rsqrt.sv",
    "build/r17_150/src/rtl/fpe_tile.sv",
    "build/r17_150/src/rtl/fpe_ahb_regs.sv",
    "build/r17_150/src/rtl/fpe_broadcast.sv",
    "build/r17_150/src/rtl/fpe_reset_sync.sv",
    "build/r17_150/src/rtl/fpe_sync.sv",
    "build/r17_150/src/rtl/fpe_cdc.sv",
    "build/r17_150/src/rtl/fpe_skid_buffer.sv",
    "build/r17_150/src/rtl/fpe_ingest.sv",
    "build/r17_150/src/rtl/fpe_sram_256x64.sv",
    "build/r17_150/src/rtl/fpe_list_buffer.sv",
    "build/r17_150/src/rtl/fpe_result_unloader.sv",
    "build/r17_150/src/rtl/fpe_sequencer.sv",
    "build/r17_150/src/rtl/fpe_target_loader.sv",
    "build/r17_150/src/rtl/fpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 6.666,
      "target_ns": 6.666
    },
    {
      "port": "ck_fab",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fpe_tb",
    "files": [
      "model/fpe_model_pkg.sv",
      "tb/fpe_tb_pkg.sv",
      "tb/fpe_tb.sv"
    ],
    "inc": [],
    "defines": [
      "FPE_SYNC_JITTER"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random",
      "+test=reset_cross +seed=2 +sync_jitter=2",
      "+test=backpressure",
      "+test=scale",
      "+test=overflow",
      "+test=core_reset +start=core",
      "+test=fab_reset +start=fab",
      "+test=extremes",
      "+test=short",
      "+test=regs",
      "+test=reset_cross +start=both"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpe_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "fpe_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/r17.mk",
    "sdc": [
      "constraints/fpe_top_150.sdc"
    ]
  },
  "goal": {
    "figure": "bench_interactions_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
