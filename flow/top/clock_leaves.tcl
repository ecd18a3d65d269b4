# Clock leaves over the clock pin slew limit, split at the global-route stage on
# placement parasitics and again in the ECO stage on the extracted layout.
#
# The tree builder's clusters can leave a leaf net of a gated tree spread over
# 40 um: at the tree stage of 78c6ed9 the leaf of u_control's refresh gate ran
# from (51, 208) to (90, 242) um and gave refresh_ramp[5] 81.3 ps of clock pin
# slew against the specification's 60. Each leaf net with a register clock pin
# over the limit hands its loads farther than the reach from its driver to a
# BUFx12f of their own, placed at their centre; the repairs that follow see the
# new arrival at those registers. On that database's placement parasitics, a
# limit of 50 ps and a reach of 20 um split 3 leaves and moved 35 loads, and the
# worst clock pin slew fell to 47.2 ps.
proc split_slow_clock_leaves {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set nets [dict create]
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set split 0
  set moved 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    set sum_x 0
    set sum_y 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far $iterm
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
    }
    if {![llength $far]} {
      utl::warn FLW 758 "Clock leaf $name is over $limit ps but has no load beyond $reach um of its driver."
      continue
    }
    set index 0
    while {[$block findInst clk_leaf_split_$index] ne "NULL"} {
      incr index
    }
    set output [odb::dbNet_create $block clk_leaf_split_$index]
    $output setSigType CLOCK
    foreach iterm $far {
      $iterm disconnect
      $iterm connect $output
    }
    set buffer [odb::dbInst_create $block $master clk_leaf_split_$index]
    $buffer setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    incr split
    incr moved [llength $far]
  }
  utl::info FLW 757 "$split clock leaves over $limit ps split, $moved loads moved to a buffer of their own."
  return $split
}
