# Threshold swaps on a routed design, used by both levels' ECO stages

# routing-layer shapes of a master's pins and obstructions, to compare a cell with its twin
proc master_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ni {ROUTING CUT}} continue
    lappend shapes [list OBS [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [lsort $shapes]
}

# The kit's cells of each threshold flavour (L, R, SL) have twins in the others
# that differ from them only in the threshold implant (the LEF names another
# implant layer and nothing else), so a swap to the twin leaves every wire and
# access point where it was. The twin is returned only if its size and
# routing-layer shapes are the same.
proc threshold_twin {master flavour} {
  if {![regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] _ASAP7_75t_$flavour twin_name] ||
      $twin_name eq [$master getName]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return ""
  }
  if {[master_shapes $twin] ne [master_shapes $master]} {
    return ""
  }
  return $twin
}

# instances of the cells on a timing path, from its launching register to its
# capturing one; ports and the clock network are not on it
proc path_instances {path} {
  set insts {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# Setup misses on a routed design are first met by threshold swaps alone: each
# LVT or RVT cell on a failing path takes its SLVT twin, round after round, and
# the swaps on any path that then fails hold are taken back. Clock gates and the
# cells of clock nets are left alone. At most budget cells are swapped, when
# one is given. Returns the swapped instances.
proc swap_setup_paths {rounds {budget ""}} {
  set swapped [dict create]
  for {set round 0} {$round < $rounds} {incr round} {
    if {$budget ne "" && [dict size $swapped] >= $budget} break
    set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0]
    set count 0
    foreach path $paths {
      foreach inst [path_instances $path] {
        if {$inst eq "NULL" || [dict exists $swapped [$inst getName]]} continue
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} continue
        set clock 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock 1
          }
        }
        if {$clock} continue
        set twin [threshold_twin $master SL]
        if {$twin eq "" || ($budget ne "" && [dict size $swapped] >= $budget)} continue
        dict set swapped [$inst getName] [$master getName]
        $inst swapMaster $twin
        incr count
      }
    }
    utl::info FLW 759 "threshold swap round $round: [llength $paths] failing setup endpoints, $count cells swapped"
    if {!$count} break
  }
  set block [ord::get_db_block]
  set restored 0
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [path_instances $path] {
      if {$inst eq "NULL" || ![dict exists $swapped [$inst getName]]} continue
      $inst swapMaster [[ord::get_db] findMaster [dict get $swapped [$inst getName]]]
      dict unset swapped [$inst getName]
      incr restored
    }
  }
  utl::info FLW 760 "[dict size $swapped] cells keep their SLVT twin, $restored swaps taken back on failing hold paths."
  return [lmap name [dict keys $swapped] { $block findInst $name }]
}

# SLVT share of the standard cells, taps and fill aside, in percent
proc slvt_share {} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  return [list [expr {100.0 * $fast / $cells}] $fast $cells]
}

# SLVT combinational cells whose worst setup slack is above margin (ps) go back
# to their LVT twin, those with the most slack first and at most count of them,
# to make room under the SLVT share for swaps on failing paths. The swaps on
# any path that then fails setup are taken back. Returns the number kept.
proc recover_slvt {margin count} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match *_ASAP7_75t_SL [$master getName]] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} continue
    set slack ""
    set clock 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        set clock 1
      }
      set pin_slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
      if {$slack eq "" || $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$clock || $slack eq "" || $slack <= $margin} continue
    set twin [threshold_twin $master L]
    if {$twin ne ""} {
      lappend candidates [list $slack $inst $master $twin]
    }
  }
  set recovered [dict create]
  foreach entry [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {$count - 1}]] {
    lassign $entry slack inst master twin
    dict set recovered [$inst getName] $master
    $inst swapMaster $twin
  }
  set block [ord::get_db_block]
  set restored 0
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach inst [path_instances $path] {
      if {$inst eq "NULL" || ![dict exists $recovered [$inst getName]]} continue
      $inst swapMaster [dict get $recovered [$inst getName]]
      dict unset recovered [$inst getName]
      incr restored
    }
  }
  utl::info FLW 776 "[llength $candidates] SLVT cells above $margin ps of setup slack, [dict size $recovered] back to LVT, $restored of those taken back on failing setup paths."
  return [dict size $recovered]
}
