rtl/core/vre_core_pkg.sv
models/ICGx1_ASAP7_75t_R.v
rtl/common/vre_clock_gate.sv
rtl/mem/vre_rf_128x64.sv
rtl/mem/vre_rf_64x64.sv
rtl/mem/vre_ram_256x128.sv
rtl/core/vre_core_fifo.sv
rtl/core/vre_core_fill.sv
rtl/core/vre_core_slots.sv
rtl/core/vre_core_raymap.sv
rtl/core/vre_core_port.sv
rtl/core/vre_core_entry.sv
rtl/core/vre_core_sweep.sv
rtl/core/vre_core_stepper.sv
rtl/core/vre_core_locate.sv
rtl/core/vre_core_lerp.sv
rtl/core/vre_core_trilinear.sv
rtl/core/vre_core_echo_sampler.sv
rtl/core/vre_core_shadow_sampler.sv
rtl/core/vre_core_shade.sv
rtl/core/vre_core_composite.sv
rtl/core/vre_core_pixel.sv
rtl/core/vre_raycore.sv
