{
  "top": "vrs_top",
  "files": [
    "rtl/vrs_pkg.sv",
    "rtl/vrs_clock_gate.sv",
    "rtl/vrs_sync2.sv",
    "rtl/vrs_tile.sv",
    "rtl/vrs_tile_coverage.sv",
    "rtl/vrs_tile_credit.sv",
    "rtl/vrs_tile_depth_lane.sv",
    "rtl/vrs_tile_output_register.sv",
    "rtl/vrs_tile_queue.sv",
    "rtl/vrs_tile_skid.sv",
    "rtl/vrs_tile_wake.sv",
    "rtl/vrs_spine_apb_registers.sv",
    "rtl/vrs_spine_arbiter.sv",
    "rtl/vrs_spine_bank_counter.sv",
    "rtl/vrs_spine_bank_hash.sv",
    "rtl/vrs_spine_bank_queue.sv",
    "rtl/vrs_spine_crossbar.sv",
    "rtl/vrs_spine_config_clk.sv",
    "rtl/vrs_spine_config_pclk.sv",
    "rtl/vrs_spine_input_buffer.sv",
    "rtl/vrs_spine_launch_register.sv",
    "rtl/vrs_spine_request_shadow.sv",
    "rtl/vrs_spine_reset.sv",
    "rtl/vrs_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9434,
      "target_ns": 0.9434
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vrs_tb",
    "files": [
      "model/vrs_model.sv",
      "tb/vrs_tb_pkg.sv",
      "tb/vrs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=smoke",
      "+test=rates",
      "+test=masks",
      "+test=random +seed=1",
      "+test=contention",
      "+test=apb",
      "+test=resets",
      "+test=latency",
      "+test=workload",
      "+test=virus",
      "+test=idle",
      "+test=order"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/vrs_model.sv",
  "macros": [
    "vrs_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrs_top/config.mk",
    "sdc": [
      "constraints/vrs_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_min_fine_quads_per_cycle",
    "claimed": 7.9
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a configurable L2 cache in a unified-shader GPU, section 2.1 (bank hash)"
    ]
  }
}
