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

# Flops in rings of ring_um around a port, innermost ring first and each ring
# swept by angle in alternate directions, so that the order starts at the flop
# nearest the port.
proc scan_order_from_port {flops port ring_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[$block findBTerm $port] getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $dbu}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $dbu}]

  set keyed {}
  foreach flop $flops {
    lassign [[$block findInst $flop] getLocation] x y
    set dx [expr {$x / double($dbu) - $port_x}]
    set dy [expr {$y / double($dbu) - $port_y}]
    set distance [expr {hypot($dx, $dy)}]
    set ring [expr {int($distance / $ring_um)}]
    set angle [expr {atan2($dy, $dx)}]
    set along [expr {$ring % 2 ? -$angle : $angle}]
    lappend keyed [list $ring $along $distance $flop]
  }

  # the nearest flop leads its ring whatever the sweep
  set keyed [lsort -real -index 1 $keyed]
  set nearest [lindex [lsort -real -index 2 $keyed] 0]
  set keyed [lsearch -all -inline -not -exact $keyed $nearest]
  set ordered [list [lindex $nearest 3]]
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

# A chain runs out from its port on every other flop of the order and back on
# the rest, so that it starts and ends beside its scan pins. The pins sit at
# the south mouth of the vertical channel, far from most of the top's flops,
# and a chain with a far end misses the functional port budget there.
proc out_and_back {flops} {
  set out {}
  set back {}
  foreach {last next} $flops {
    lappend back $last
    if {$next ne ""} {
      lappend out $next
    }
  }
  return [concat $out [lreverse $back]]
}

# clk flops in two interleaved chains of equal length
set core [scan_order_from_port [scan_flops clk] {scan_out[8]} 10.0]
set chains [dict create 8 {} 9 {}]
foreach {first second} $core {
  dict lappend chains 8 $first
  if {$second ne ""} {
    dict lappend chains 9 $second
  }
}
dict for {index flops} $chains {
  set order [scan_order_from_port $flops "scan_out\[$index\]" 10.0]
  scan_stitch_chain [out_and_back $order] "scan_in\[$index\]" "scan_out\[$index\]" BUFx4_ASAP7_75t_R
}

set lite [scan_order_from_port [scan_flops clk_lite] {scan_out[10]} 10.0]
scan_stitch_chain [out_and_back $lite] {scan_in[10]} {scan_out[10]} BUFx4_ASAP7_75t_R

global_connect
check_constrained

write_db $::env(TOP_BUILD)/scan_stitch.odb
