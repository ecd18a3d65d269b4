source $::env(TOP_ROOT)/flow/top/load.tcl

# The slice macros have a typical view only, which serves both corners under
# the derates of the SDC.
proc read_corner_views {} {
  global kit_platform
  set_thread_count $::env(TOP_THREADS)
  source $kit_platform/liberty_suppressions.tcl
  set lib_dir $kit_platform/lib/NLDM
  define_corners slow fast
  foreach corner {slow fast} tag {SS FF} partition [list $::env(RAYCORE_LIB_SLOW) $::env(RAYCORE_LIB_FAST)] {
    foreach vt {L R SL} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    }
    read_liberty -corner $corner $lib_dir/fakeram7_256x256.lib
    read_liberty -corner $corner $partition
  }
}

# Clock wires are estimated on M5, where the tree is routed, instead of the
# platform's average of 51 ohm/um.
proc read_tree_constraints {} {
  read_constraints
  set_wire_rc -clock -layer M5
}

# Once the tree is built the SDC counts the port budgets from the registers'
# mean clock arrival, which it measures as it is read.
proc load_tree_stage {odb} {
  read_corner_views
  read_db $odb
  set ::clock_tree_built 1
  read_tree_constraints
}
