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
