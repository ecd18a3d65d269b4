source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/flow/common/scan.tcl
load_stage $::env(TOP_BUILD)/global_place.odb

proc scan_flops {clock} {
  set names {}
  foreach register [all_registers -clock $clock] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}

# the clk flops are split into two chains of equal length
set core [scan_order [scan_flops clk] 10.0]
set half [expr {[llength $core] / 2}]
scan_stitch_chain [lrange $core 0 [expr {$half - 1}]] {scan_in[8]} {scan_out[8]} BUFx4_ASAP7_75t_R
scan_stitch_chain [lrange $core $half end] {scan_in[9]} {scan_out[9]} BUFx4_ASAP7_75t_R
scan_stitch_chain [scan_order [scan_flops clk_lite] 10.0] {scan_in[10]} {scan_out[10]} BUFx4_ASAP7_75t_R

global_connect
check_constrained

write_db $::env(TOP_BUILD)/scan_stitch.odb
