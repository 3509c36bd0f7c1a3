{
  "top": "fxe",
  "files": [
    "rtl/fxe_sync.sv",
    "rtl/fxe_reset_sync.sv",
    "rtl/fxe_clock_gate.sv",
    "rtl/fxe_lb_ram.sv",
    "rtl/fxe_grid_ram.sv",
    "rtl/fxe_regs.sv",
    "rtl/fxe_cdc.sv",
    "rtl/fxe_frame_in.sv",
    "rtl/fxe_vec_in.sv",
    "rtl/fxe_splat.sv",
    "rtl/fxe_holefill.sv",
    "rtl/fxe_vinterp.sv",
    "rtl/fxe_lane.sv",
    "rtl/fxe_xbar_line.sv",
    "rtl/fxe_gather.sv",
    "rtl/fxe_pix_out.sv",
    "rtl/fxe_seq.sv",
    "rtl/fxe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "fxe_tb",
    "files": [
      "tb/fxe_model_pkg.sv",
      "tb/fxe_tb_stimulus_pkg.sv",
      "tb/fxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stress +seed=1",
      "+test=stress +seed=2",
      "+test=interleave",
      "+test=vectors",
      "+test=geometry",
      "+test=registers",
      "+test=reset_core",
      "+test=reset_sweep",
      "+test=reset_config",
      "+test=reset_both",
      "+test=framing"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/fxe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/fxe_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_line",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
