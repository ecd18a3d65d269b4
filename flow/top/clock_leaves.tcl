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
proc split_slow_clock_leaves {limit reach {pins {}} {load_pattern *}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  if {![llength $pins]} {
    set pins [all_registers -clock_pins]
  }
  set nets [dict create]
  foreach pin $pins {
    if {[get_property $pin slew_max] > $limit} {
      set net [[sta::sta_to_db_pin $pin] getNet]
      if {$net ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  set split 0
  set buffers 0
  set moved 0
  dict for {name net} $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![string match $load_pattern [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach * $dbu} {
        lappend far [list $iterm $x $y]
      }
    }
    if {![llength $far]} {
      utl::warn FLW 758 "Clock leaf $name is over $limit ps but has no load beyond $reach um of its driver."
      continue
    }

    # The far loads are grouped around seeds taken from the farthest one on,
    # each group within the reach of its seed, so that loads on both sides of
    # the driver do not share a buffer at their centre: on one buffer, the far
    # loads of a leaf in the ECO of 44f2f19 spread over 43 x 94 um and read
    # 90.6 ps of clock pin slew at TT.
    set far [lsort -decreasing -real -index 0 [lmap load $far {
      lassign $load iterm x y
      list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm $x $y
    }]]
    set groups {}
    foreach load $far {
      lassign $load distance iterm x y
      set placed 0
      for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group 0] seed_x seed_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach * $dbu} {
          lset groups $group 1 [concat [lindex $groups $group 1] [list [list $iterm $x $y]]]
          set placed 1
          break
        }
      }
      if {!$placed} {
        lappend groups [list [list $x $y] [list [list $iterm $x $y]]]
      }
    }

    foreach group $groups {
      set loads [lindex $group 1]
      set index 0
      while {[$block findInst clk_leaf_split_$index] ne "NULL" || [$block findNet clk_leaf_split_$index] ne "NULL"} {
        incr index
      }
      set output [odb::dbNet_create $block clk_leaf_split_$index]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign $load iterm x y
        $iterm disconnect
        $iterm connect $output
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer [odb::dbInst_create $block $master clk_leaf_split_$index]
      $buffer setLocation [expr {int($sum_x / [llength $loads])}] [expr {int($sum_y / [llength $loads])}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      incr buffers
      incr moved [llength $loads]
    }
    incr split
  }
  utl::info FLW 757 "$split clock leaves over $limit ps split, $moved loads moved to $buffers buffers of their own."
  return $split
}

# Useful skew, at the global-route stage and in the ECO stage.
# After the tree stage's repair the worst setup paths (frame_axis to the
# footprint engine's far_b and far_c, -69 ps at 688b4e9) lose about 90 ps to
# clock skew: the launching registers sit at the late end of clk and the
# capturing ones at the early end, and the 5% derates count on 540 ps of
# insertion. A capturing register whose own launched paths have room gets a
# chain of BUFx4 delay buffers on its clock pin, one chain for each leaf net and
# chain length, up to what its launched paths allow less 15 ps, counted at
# 24 ps a buffer, to reach EXTRA ps of slack. Hold is repaired after it. The
# counter ::skew_chain numbers the chains.
proc delay_capture_clocks {{extra 5.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set step 24.0
  set margin 15.0
  set plans [dict create]
  set seen [dict create]
  # the endpoints are read out first, since a later search frees the paths
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {![$pin is_top_level_port]} {
      lappend ends [list [sta::sta_to_db_inst [$pin instance]] [get_property $path slack]]
    }
  }
  foreach end $ends {
    lassign $end inst slack
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [dict exists $seen [$inst getName]]} continue
    dict set seen [$inst getName] 1
    set clock_iterm [$inst findITerm CLK]
    set leaf [$clock_iterm getNet]
    if {$leaf eq "NULL"} continue
    set clock_pin [sta::find_pin [$inst getName]/CLK]
    set room inf
    foreach out [find_timing_paths -path_delay max -from $clock_pin -group_path_count 1] {
      set room [get_property $out slack]
    }
    set need [expr {-$slack + $extra}]
    set delay [expr {min($need, $room - $margin)}]
    set count [expr {int($delay / $step + 0.5)}]
    if {$count < 1} continue
    dict lappend plans [list [$leaf getName] $count] $clock_iterm
  }
  set buffers 0
  set registers 0
  set chains 0
  dict for {key iterms} $plans {
    lassign $key leaf_name count
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set input [$block findNet $leaf_name]
    set index [incr ::skew_chain]
    for {set stage 0} {$stage < $count} {incr stage} {
      set name clk_skew_${index}_$stage
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
      incr buffers
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
      incr registers
    }
    incr chains
  }
  utl::info FLW 740 "useful skew: $registers capturing registers delayed by $buffers buffers in $chains chains."
}

# A buffer that shares its output net's name makes the netlist illegal Verilog
# and the SPEF's node names ambiguous: the leaf split and the useful-skew chains
# name both alike, and the flow's SPEF reader then dropped those clock nets'
# nodes (STA-1652, "pin clk_leaf_split_3:18 not found"), so that the ECO of
# f34d637 saw no slew at refresh_ramp[0], where signoff read 88.2 ps at TT.
# Each such instance takes the suffix _buffer.
proc rename_net_named_instances {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
      $inst rename ${name}_buffer
      utl::info FLW 731 "Renamed instance $name to ${name}_buffer."
    }
  }
}
