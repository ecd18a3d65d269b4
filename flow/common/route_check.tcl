# The router's checker over one box of a block read from its DEF, in a session of
# its own. In the ECO's session the checker builds its view of the block at its
# first call and keeps it: on the partition of 5a9d4f1 a second call, after the
# nets had been routed again and their wires copied in, reported the same four
# markers at the same places, where this session, reading the block from its DEF
# as written after that copy, found none.
#
# Environment: CHECK_DEF, the block's DEF; CHECK_BOX, the box in database units
# (x1 y1 x2 y2); CHECK_OUT, the marker report; CHECK_MACROS, the block's macros
# (read_def_block).

source flow/common/def_block.tcl

set_thread_count 8
read_def_block $::env(CHECK_DEF) $::env(CHECK_MACROS)
file delete -force $::env(CHECK_OUT)
drt::check_drc -box $::env(CHECK_BOX) -output_file $::env(CHECK_OUT)
if {![file exists $::env(CHECK_OUT)]} {
  error "the checker wrote no report $::env(CHECK_OUT)"
}
