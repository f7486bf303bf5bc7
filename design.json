{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/sram_256x64.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ahb_slave.sv",
    "rtl/cfg_snapshot_fabric.sv",
    "rtl/cfg_snapshot_core.sv",
    "rtl/status_snapshot_core.sv",
    "rtl/status_snapshot_fabric.sv",
    "rtl/ctrl_regs.sv",
    "rtl/hole_fill.sv",
    "rtl/bilinear.sv",
    "rtl/blend.sv",
    "rtl/blend_out.sv",
    "rtl/frc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "frc_tb",
    "files": ["tb/fakeram_256x64.sv", "tb/frc_model.sv", "tb/frc_fill_source.sv", "tb/frc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=workload", "+test=stress", "+test=core_reset", "+test=fabric_reset", "+test=registers", "+test=frames", "+test=projection", "+test=fill_sweep"],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "tb/frc_model.sv",
  "macros": [
    {
      "name": "fakeram_256x64",
      "model": "tb/fakeram_256x64.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/frc_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_lane_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "DC-SIMD: dynamic communication for SIMD processors"
    ]
  }
}
