set kit_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit_platform $kit_home/platforms/asap7

# corner is the Liberty tag (SS, TT or FF); a macro is the name of a kit view or the path of a Liberty file
proc read_kit_liberty {corner macros} {
  global kit_platform
  source $kit_platform/liberty_suppressions.tcl
  set lib_dir $kit_platform/lib/NLDM
  foreach vt {L R SL} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  foreach macro $macros {
    if {[file exists $macro]} {
      read_liberty $macro
    } else {
      read_liberty $lib_dir/$macro.lib
    }
  }
}
