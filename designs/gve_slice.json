{
  "top": "gve_slice",
  "files": [
    "rtl/gve_slice.v",
    "rtl/slice_*.v",
    "rtl/gve_rf_64x64.v",
    "rtl/gve_sram_64x256.v",
    "rtl/gve_clock_gate.v",
    "rtl/gve_check_arm.v"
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
    "top": "gve_tb",
    "files": [
      "rtl/gve_top.v",
      "rtl/gve_axil.v",
      "rtl/gve_clkrst.v",
      "rtl/gve_ctrl.v",
      "rtl/gve_reset_sync.v",
      "rtl/gve_split.v",
      "rtl/gve_tree.v",
      "rtl/gve_vecbuf.v",
      "rtl/gve_resbuf.v",
      "rtl/gve_sram_256x128.v",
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
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/specification.rst",
  "model": "model/gve_model.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/gve_slice.sdc"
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
