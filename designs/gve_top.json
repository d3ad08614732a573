{
  "top": "gve_top",
  "files": [
    "rtl/*.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_axi_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "gve_tb",
    "files": [
      "model/gve_model.sv",
      "tb/gve_tb_pkg.sv",
      "tb/gve_tb_pc.sv",
      "tb/gve_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +lat=20",
      "+test=dr1_parity +axi_parity=1",
      "+test=dr3_vfull",
      "+test=dr4_order",
      "+test=dr5_stall",
      "+test=dr6_vshape",
      "+test=dr7_resfull",
      "+test=dr8_axireset +axi_parity=1",
      "+test=core_reset+done_reset+done_axi_reset +lat=32",
      "+test=limits+held_timing +lat=1",
      "+test=backpressure +lat=32 +seed=3",
      "+test=random +seed=7 +axi_parity=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/gve_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_64x64",
    "gve_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gve_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_beats_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
