source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set build $::env(RAYCORE_BUILD)

read_kit_liberty SS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/place.odb

# two chains of equal length, split at the median height of the placed flops
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]
set ordered [scan_order $flops 5.4]
set half [expr {[llength $ordered] / 2}]
scan_stitch_chain [lrange $ordered 0 [expr {$half - 1}]] {scan_in[0]} {scan_out[0]} BUFx4_ASAP7_75t_R
scan_stitch_chain [lrange $ordered $half end] {scan_in[1]} {scan_out[1]} BUFx4_ASAP7_75t_R

global_connect
read_sdc_strict constraints/vre_raycore.func.sdc
check_constrained
write_db $build/scan_stitch.odb
