{
  "top": "vre_top",
  "files": [
    "rtl/core/vre_core_pkg.sv",
    "rtl/common/vre_clock_gate.sv",
    "rtl/mem/vre_rf_128x64.sv",
    "rtl/mem/vre_rf_64x64.sv",
    "rtl/mem/vre_ram_256x128.sv",
    "rtl/core/vre_core_fifo.sv",
    "rtl/core/vre_core_fill.sv",
    "rtl/core/vre_core_slots.sv",
    "rtl/core/vre_core_raymap.sv",
    "rtl/core/vre_core_port.sv",
    "rtl/core/vre_core_entry.sv",
    "rtl/core/vre_core_sweep.sv",
    "rtl/core/vre_core_stepper.sv",
    "rtl/core/vre_core_locate.sv",
    "rtl/core/vre_core_lerp.sv",
    "rtl/core/vre_core_trilinear.sv",
    "rtl/core/vre_core_echo_sampler.sv",
    "rtl/core/vre_core_shadow_sampler.sv",
    "rtl/core/vre_core_shade.sv",
    "rtl/core/vre_core_composite.sv",
    "rtl/core/vre_core_pixel.sv",
    "rtl/core/vre_raycore.sv",
    "rtl/mem/vre_ram_256x256.sv",
    "rtl/top/vre_reset_pipe.sv",
    "rtl/top/vre_skid.sv",
    "rtl/top/vre_fifo.sv",
    "rtl/top/vre_lite_regs.sv",
    "rtl/top/vre_control.sv",
    "rtl/top/vre_perf.sv",
    "rtl/top/vre_memory.sv",
    "rtl/top/vre_footprint.sv",
    "rtl/top/vre_dispatch.sv",
    "rtl/top/vre_annotate.sv",
    "rtl/top/vre_brick_hub.sv",
    "rtl/top/vre_prop_reduce.sv",
    "rtl/top/vre_prop_window.sv",
    "rtl/top/vre_prop_lane.sv",
    "rtl/top/vre_slice_pair.sv",
    "rtl/top/vre_propagate.sv",
    "rtl/top/vre_pixel_merge.sv",
    "rtl/top/vre_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    },
    {
      "port": "clk_lite",
      "period_ns": 1.874,
      "target_ns": 1.874
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "s_axil_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "vre_top_tb",
    "files": [
      "tb/axi_memory_model.sv",
      "tb/axis_pixel_sink.sv",
      "tb/axil_master.sv",
      "tb/vre_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=deep +seed=2",
      "+test=roll45 +seed=3",
      "+test=rowmiss +seed=4",
      "+test=edge +seed=5",
      "+test=refresh +seed=6",
      "+test=render_refresh +seed=7",
      "+test=errors +seed=8",
      "+test=resets +seed=9",
      "+test=stop +seed=10",
      "+test=lite +seed=11",
      "+test=one_ray +seed=13"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vre_model.py",
  "macros": [
    "vre_raycore",
    "fakeram7_256x256",
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/vre_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "volumes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Digital Crossbar/Crosspoint Switch for TMS320C40 Digital Signal Processors, chapter V"
    ]
  }
}
