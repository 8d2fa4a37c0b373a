{
  "top": "rpl_slice",
  "files": [
    "rtl/rpl_pkg.sv",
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
    "rtl/slice/rpl_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.901,
      "target_ns": 0.901
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "narooma_rpl_tb",
    "files": [],
    "inc": [],
    "instance": "dut.u_slice_0",
    "plusargs": []
  },
  "spec": null,
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rpl_slice/level.mk",
    "sdc": [
      "constraints/rpl_slice_func.sdc"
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
