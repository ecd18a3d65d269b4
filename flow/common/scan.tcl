# ASAP7's SDFHxN has the pins of DFFHQNxN plus SE and SI, with QN = !(SE ? SI : D), so the swap keeps the function
proc scan_swap_flops {scan_enable} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr swapped
  }
  utl::info FLW 701 "Swapped $swapped flops for SDFH scan flops."
  return $swapped
}

# scan flops in a serpentine over horizontal stripes, from the lowest stripe up
proc scan_order {flops stripe_um} {
  set block [ord::get_db_block]
  set stripe [expr {round($stripe_um * [$block getDbUnitsPerMicron])}]
  set keyed {}
  foreach flop $flops {
    lassign [[$block findInst $flop] getLocation] x y
    set row [expr {$y / $stripe}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# a buffer between the port and the chain, placed at the core edge beside the pin
proc scan_port_buffer {bterm buffer_master name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$pin_box xMin], [$core xMax] - [$buffer_master getWidth]))}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$buffer_master getHeight]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# scan_in drives the first SI, each QN the next SI, and the last QN scan_out. The chain inverts at every flop.
proc scan_stitch_chain {flops scan_in scan_out buffer_cell} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set chain [string map {[ _ ] {}} $scan_in]

  set in_port [$block findBTerm $scan_in]
  set in_buffer [scan_port_buffer $in_port $buffer_master ${chain}_buffer]
  [$in_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block ${chain}_buffered]
  [$in_buffer findITerm Y] connect $previous

  foreach flop $flops {
    set inst [$block findInst $flop]
    set shift_in [$inst findITerm SI]
    if {[$shift_in getNet] ne "NULL"} {
      $shift_in disconnect
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm $scan_out]
  set tied [$out_port getNet]
  $out_port disconnect
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] <= 1} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set out_chain [string map {[ _ ] {}} $scan_out]
  set out_buffer [scan_port_buffer $out_port $buffer_master ${out_chain}_buffer]
  set out_net [odb::dbNet_create $block ${out_chain}_port]
  $out_port connect $out_net
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  utl::info FLW 702 "Chain $scan_in to $scan_out holds [llength $flops] flops."
}
