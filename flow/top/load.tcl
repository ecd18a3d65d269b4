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
  # cycles and its hold at the launching edge, as in the partition
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  source $kit_platform/setRC.tcl
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints
}
