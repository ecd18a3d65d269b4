{
  "top": "vre_raycore",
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
    "rtl/core/vre_raycore.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.937,
      "target_ns": 0.937
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "vre_raycore_tb",
    "files": [
      "tb/core_brick_driver.sv",
      "tb/core_status_monitor.sv",
      "tb/core_pixel_checker.sv",
      "tb/vre_raycore_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +case=diag +core=0 +seed=3",
      "+case=small +core=1 +seed=3 +foreign=1 +test=empty",
      "+case=small +core=3 +seed=5 +test=reset",
      "+case=two +core=0 +seed=6 +foreign=1 +test=strand",
      "+case=brink +core=1 +seed=7 +pause=2",
      "+case=brink +core=2 +seed=8 +test=strand +withhold=0 +pause=3",
      "+case=rim +core=0 +seed=9 +test=strand +withhold=10 +gap=60 +stall=80",
      "+case=diag +core=3 +seed=10 +foreign=1 +stall=50",
      "+case=glow +core=2 +seed=12 +test=reset +reset_at=pixel",
      "+case=dense +core=1 +seed=11 +foreign=1 +test=empty",
      "+case=graze +core=0 +seed=13 +stall=80",
      "+case=two +core=3 +seed=14 +test=strand +withhold=3"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/interface.rst",
  "model": "model/vre_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/raycore/config.mk",
    "sdc": [
      "constraints/vre_raycore.func.sdc"
    ]
  },
  "goal": {
    "figure": "samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design of a Digital Crossbar/Crosspoint Switch for TMS320C40 Digital Signal Processors, chapter V"
    ]
  }
}
