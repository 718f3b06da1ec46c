{
  "top": "fpe_tile",
  "files": [
    "build/base3/src/rtl/fpe_bf16_to_fix.sv",
    "build/base3/src/rtl/fpe_clock_gate.sv",
    "build/base3/src/rtl/fpe_prefix_adder.sv",
    "build/base3/src/rtl/fpe_accum.sv",
    "build/base3/src/rtl/fpe_bf16_add_align.sv",
    "build/base3/src/rtl/fpe_bf16_add_round.sv",
    "build/base3/src/rtl/fpe_bf16_mul.sv",
    "build/base3/src/rtl/fpe_combine.sv",
    "build/base3/src/rtl/fpe_delay_line.sv",
    "build/base3/src/rtl/fpe_fix_to_bf16.sv",
    "build/base3/src/rtl/fpe_displace.sv",
    "build/base3/src/rtl/fpe_quad.sv",
    "build/base3/src/rtl/fpe_rsqrt.sv",
    "build/base3/src/rtl/fpe_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "ck_core",
      "period_ns": 7.5,
      "target_ns": 7.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fpe_tile_tb",
    "files": [
      "model/fpe_model_pkg.sv",
      "tb/fpe_tb_pkg.sv",
      "tb/fpe_tile_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=corners",
      "+test=fields",
      "+test=carries",
      "+test=targets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fpe_model_pkg.sv",
  "macros": [],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/base3.mk",
    "sdc": [
      "constraints/fpe_tile.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
