models/ICGx1_ASAP7_75t_R.v
rtl/common/vre_clock_gate.sv
rtl/mem/vre_ram_256x256.sv
rtl/top/vre_reset_pipe.sv
rtl/top/vre_skid.sv
rtl/top/vre_fifo.sv
rtl/top/vre_lite_regs.sv
rtl/top/vre_control.sv
rtl/top/vre_perf.sv
rtl/top/vre_memory.sv
rtl/top/vre_footprint.sv
rtl/top/vre_dispatch.sv
rtl/top/vre_annotate.sv
rtl/top/vre_brick_hub.sv
rtl/top/vre_prop_reduce.sv
rtl/top/vre_prop_window.sv
rtl/top/vre_prop_lane.sv
rtl/top/vre_slice_pair.sv
rtl/top/vre_propagate.sv
rtl/top/vre_pixel_merge.sv
rtl/top/vre_top.sv
