{
  "top": "narooma_rpl",
  "files": [
    "rtl/rpl_pkg.sv",
    "rtl/lib/rpl_sync.sv",
    "rtl/lib/rpl_reset_sync.sv",
    "rtl/lib/rpl_clock_gate.sv",
    "rtl/lib/rpl_sram_256x128.sv",
    "rtl/lib/rpl_sram_128x64.sv",
    "rtl/slice/rpl_ingress.sv",
    "rtl/slice/rpl_lookup.sv",
    "rtl/slice/rpl_admission.sv",
    "rtl/slice/rpl_frame_buffer.sv",
    "rtl/slice/rpl_descriptor_queue.sv",
    "rtl/slice/rpl_window.sv",
    "rtl/slice/rpl_copy_scheduler.sv",
    "rtl/slice/rpl_reader.sv",
    "rtl/slice/rpl_egress.sv",
    "rtl/slice/rpl_slice_config.sv",
    "rtl/slice/rpl_slice.sv",
    "rtl/top/rpl_channel_stage.sv",
    "rtl/top/rpl_occupancy.sv",
    "rtl/top/rpl_rate_limiter.sv",
    "rtl/top/rpl_registers.sv",
    "rtl/top/rpl_control_port.sv",
    "rtl/top/narooma_rpl.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.901,
      "target_ns": 0.901
    },
    {
      "port": "ctrl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "narooma_rpl_tb",
    "files": [
      "model/rpl_model_pkg.sv",
      "tb/narooma_rpl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=extra_copies",
      "+test=drops",
      "+test=rate_limit",
      "+test=backpressure",
      "+test=jumbo",
      "+test=weights",
      "+test=registers",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=refill"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rpl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64",
    "rpl_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/narooma_rpl/level.mk",
    "sdc": [
      "constraints/narooma_rpl_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "SHARP paper"
    ]
  }
}
