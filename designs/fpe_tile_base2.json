{
  "top": "fpe_tile",
  "files": [
    "rtl/fpe_bf16_to_fix.sv",
    "rtl/fpe_clock_gate.sv",
    "rtl/fpe_prefix_adder.sv",
    "rtl/fpe_accum.sv",
    "rtl/fpe_bf16_add_align.sv",
    "rtl/fpe_bf16_add_round.sv",
    "rtl/fpe_bf16_mul.sv",
    "rtl/fpe_combine.sv",
    "rtl/fpe_delay_line.sv",
    "rtl/fpe_fix_to_bf16.sv",
    "rtl/fpe_displace.sv",
    "rtl/fpe_quad.sv",
    "rtl/fpe_rsqrt.sv",
    "rtl/fpe_tile.sv"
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
    "config": "flow/base2.mk",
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
