{
  "top": "quagga_lsc",
  "files": [
    "rtl/quagga_pkg.sv",
    "rtl/quagga_sync.sv",
    "rtl/quagga_reset_sync.sv",
    "rtl/quagga_clock_gate.sv",
    "rtl/quagga_sram_512x32.sv",
    "rtl/quagga_sram_1024x8.sv",
    "rtl/quagga_input.sv",
    "rtl/quagga_corner_turn.sv",
    "rtl/quagga_frame_buffer.sv",
    "rtl/quagga_scheduler.sv",
    "rtl/quagga_output.sv",
    "rtl/quagga_row.sv",
    "rtl/quagga_ahb.sv",
    "rtl/quagga_lsc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 12.5,
      "target_ns": 12.5
    },
    {
      "port": "link_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "quagga_tb",
    "files": [
      "tb/quagga_model.sv",
      "tb/quagga_ahb_checker.sv",
      "tb/quagga_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=ahb +seed=2",
      "+test=startup +seed=3 +subframes=33",
      "+test=resets +seed=4",
      "+test=framing +seed=5",
      "+test=stall +seed=6",
      "+test=collision +seed=7"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/quagga_model.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_8x1024_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
