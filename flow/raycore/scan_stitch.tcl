source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/scan.tcl
set build $::env(RAYCORE_BUILD)

proc nearest_flop {flops bterm} {
  set block [ord::get_db_block]
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop $flops {
    set box [[$block findInst $flop] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

read_kit_liberty SS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/place.odb

# one serpentine from the top stripe down to the west end of the lowest, dealt alternately to two chains, so
# that both chains are of equal length and end beside the scan_out pins in the south-west corner
set block [ord::get_db_block]
set flops [lmap inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  $inst getName
}]
set ordered [lreverse [scan_order $flops 5.4]]
set chains {{} {}}
set index 0
foreach flop $ordered {
  lset chains [expr {$index % 2}] end+1 $flop
  incr index
}

foreach chain {0 1} {
  set flops [lindex $chains $chain]
  set last [nearest_flop $flops [$block findBTerm scan_out\[$chain\]]]
  set flops [linsert [lsearch -all -inline -not -exact $flops $last] end $last]
  scan_stitch_chain $flops scan_in\[$chain\] scan_out\[$chain\] BUFx4_ASAP7_75t_R
}

global_connect
read_sdc_strict constraints/vre_raycore.func.sdc
check_constrained
write_db $build/scan_stitch.odb
