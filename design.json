{
  "top": "frc",
  "files": [
    "rtl/frc_pkg.sv",
    "rtl/gather_pkg.sv",
    "rtl/ahb_slave.sv",
    "rtl/bilinear.sv",
    "rtl/blend.sv",
    "rtl/blend_out.sv",
    "rtl/cache_tags.sv",
    "rtl/cell_queue.sv",
    "rtl/cfg_snapshot_core.sv",
    "rtl/cfg_snapshot_fabric.sv",
    "rtl/clock_gate.sv",
    "rtl/ctrl_regs.sv",
    "rtl/field_bank.sv",
    "rtl/fill_receive.sv",
    "rtl/fill_request.sv",
    "rtl/footprint_read.sv",
    "rtl/frame_walker.sv",
    "rtl/frc_front.sv",
    "rtl/gather.sv",
    "rtl/hole_fill.sv",
    "rtl/pipe_stage.sv",
    "rtl/proj.sv",
    "rtl/readout.sv",
    "rtl/reset_sync.sv",
    "rtl/sample_position.sv",
    "rtl/sram_256x64.sv",
    "rtl/status_snapshot_core.sv",
    "rtl/status_snapshot_fabric.sv",
    "rtl/stream_fifo.sv",
    "rtl/sync_2ff.sv",
    "rtl/tile_cache.sv",
    "rtl/vec_ingest.sv",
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
    "files": [
      "tb/fakeram_256x64.sv",
      "tb/frc_model.sv",
      "tb/frc_fill_source.sv",
      "tb/frc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stress",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=registers",
      "+test=frames",
      "+test=projection",
      "+test=fill_sweep",
      "+test=proj_hazards",
      "+test=tall_frame",
      "+test=cache_sets",
      "+test=slow_core +core_ns=3.0"
    ],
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
