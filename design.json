{
  "top": "ramie_ois",
  "files": [
    "rtl/ramie_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/control_wake.sv",
    "rtl/grid.sv",
    "rtl/grid_lerp.sv",
    "rtl/lineseq.sv",
    "rtl/logger.sv",
    "rtl/ram_log.sv",
    "rtl/ram_mesh.sv",
    "rtl/ram_warp.sv",
    "rtl/ramie_ois.sv",
    "rtl/regfile.sv",
    "rtl/regport.sv",
    "rtl/remap_lane.sv",
    "rtl/reset_sync.sv",
    "rtl/residual.sv",
    "rtl/residual_divider.sv",
    "rtl/residual_multiplier.sv",
    "rtl/servo.sv",
    "rtl/servo_mac.sv",
    "rtl/sync_bit.sv",
    "rtl/timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ramie_ois_tb",
    "files": [
      "tb/macros/fakeram_256x128.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/macros/fakeregfile_64x64.sv",
      "tb/ramie_model_pkg.sv",
      "tb/ramie_ois_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=basic",
      "+test=regport",
      "+test=mesh",
      "+test=servo",
      "+test=reset_compute",
      "+test=reset_reg",
      "+test=wake",
      "+test=rows",
      "+test=review",
      "+test=workload",
      "+test=idle",
      "+test=rec4k30"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/ramie_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
