source $::env(TOP_ROOT)/flow/common/kit.tcl
source $::env(TOP_ROOT)/flow/common/checks.tcl

proc read_views {} {
  set_thread_count $::env(TOP_THREADS)
  read_kit_liberty SS [list fakeram7_256x256 $::env(RAYCORE_LIB_SLOW)]
}

proc read_constraints {} {
  global kit_platform
  read_sdc_strict $::env(TOP_ROOT)/constraints/vre_top.func.sdc
  # scan_en changes only between clock edges at least ten core cycles apart
  # (asserted in the top's scan bench), so the flow times its setup over ten
  # core cycles, five of clk_lite, and its hold at the launching edge. Counted
  # in core cycles at clk_lite's registers, the hold moved to 8.4 ns and the
  # tree's hold repair inserted 3,888 buffers, strung in chains onto scan_en.
  # A hold multicycle counts launch cycles unless told otherwise, and scan_en is
  # launched by clk, so clk_lite's hold needs -end to reach the launching edge
  # (without it the check stood at 3,748 ps, with -1,166 ps of slack).
  set_multicycle_path -setup 10 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -hold 9 -from [get_ports scan_en] -to [get_clocks clk]
  set_multicycle_path -setup 5 -from [get_ports scan_en] -to [get_clocks clk_lite]
  set_multicycle_path -hold 4 -end -from [get_ports scan_en] -to [get_clocks clk_lite]
  source $kit_platform/setRC.tcl
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints
}

# Hold repair takes the kit's delay cells (HB1xp67 to HB4xp67, RVT) as well as
# its buffers. The platform bars them with its other weak cells, but a delay
# cell gives more delay for its area than a buffer: the tree stage of 3dec909
# put 9,996 hold buffers into the top, most of them on the hub legs' scan
# inputs in the horizontal channel, where they were 116 of the 382 cells at the
# hub corner that the detailed route could not clear. On the stand-in partition
# of the same flow the tree stage's hold repair stopped at 14,633 buffers
# (RSZ-0060) with the buffers alone, and met hold (+4.0 ps) with 6,093 cells
# when the delay cells were allowed.
proc repair_hold {margin args} {
  set delay_cells [get_lib_cells */HB?xp67_ASAP7_75t_R]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
}
