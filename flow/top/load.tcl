source $::env(TOP_ROOT)/flow/common/kit.tcl
source $::env(TOP_ROOT)/flow/common/checks.tcl

proc read_views {} {
  set_thread_count $::env(TOP_THREADS)
  read_kit_liberty SS [list fakeram7_256x256 $::env(RAYCORE_LIB_SLOW)]
}

proc read_constraints {} {
  global kit_platform
  read_sdc_strict $::env(TOP_ROOT)/constraints/vre_top.func.sdc
  # scan_en switches only while shifting at 100 MHz, where the shift
  # constraints time it, so the flow drops its setup paths and keeps the hold
  set_false_path -setup -from [get_ports scan_en]
  source $kit_platform/setRC.tcl
}

proc load_stage {odb} {
  read_views
  read_db $odb
  read_constraints
}
