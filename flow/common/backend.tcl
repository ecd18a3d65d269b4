# corners are Liberty tags (SS, TT, FF), each loaded as a timing corner of that name
proc read_kit_corners {corners macros} {
  global kit_platform
  source $kit_platform/liberty_suppressions.tcl
  define_corners {*}$corners
  set lib_dir $kit_platform/lib/NLDM
  foreach corner $corners {
    foreach vt {L R SL} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    }
    foreach macro $macros {
      if {[file exists $macro]} {
        read_liberty -corner $corner $macro
      } else {
        read_liberty -corner $corner $lib_dir/$macro.lib
      }
    }
  }
}

# clock pins of the hard macros, taken off their net and returned as {instance pin net}
proc detach_macro_clocks {} {
  set block [ord::get_db_block]
  set detached {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      # a pin behind its own clock gate stays there, and the gate is a sink of the register tree
      set driver [$net getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} continue
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL" || ![get_property $pin is_clock]} continue
      lappend detached [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 730 "Detached [llength $detached] macro clock pins."
  return $detached
}

# buffers and inverters of the tree below a net, found by walking down from it
proc clock_tree_nets {root_net} {
  set nets [list $root_net]
  set index 0
  while {$index < [llength $nets]} {
    set net [lindex $nets $index]
    incr index
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $nets
}

# each macro gets a leaf buffer of its own beside its clock pins, driven from the net above the nearest register
# leaf, so that the macro is clocked with the flops around it
proc attach_macro_clocks {detached buffer_cell} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  set leaves {}
  foreach root [lsort -unique [lmap entry $detached { lindex $entry 2 }]] {
    foreach net [clock_tree_nets [$block findNet $root]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
          lappend leaves [[$net getFirstOutput] getInst]
          break
        }
      }
    }
  }

  set pins {}
  foreach entry $detached {
    lassign $entry name pin_name
    dict lappend pins $name $pin_name
  }
  dict for {name pin_names} $pins {
    set macro [$block findInst $name]
    lassign [[$macro findITerm [lindex $pin_names 0]] getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign [$leaf getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set parent [[$best findITerm A] getNet]

    set buffer_name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} $name _]
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set x [expr {$pin_x - [$buffer_master getWidth] - 1000}]
    set y [expr {$pin_y - [$buffer_master getHeight] / 2}]
    if {[$macro getOrient] eq "MY"} {
      set x [expr {$pin_x + 1000}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${buffer_name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach pin_name $pin_names {
      [$macro findITerm $pin_name] connect $net
    }
  }
  utl::info FLW 731 "Gave [dict size $pins] macros a clock buffer each below [llength $leaves] register leaves."
}

# insertion delay of the registers and the macros, each corner, as min, mean and max in ps
proc report_insertion {clock} {
  set latencies [::clock_arrival::latencies]
  if {![dict exists $latencies $clock]} {
    utl::warn FLW 732 "No propagated latency for $clock."
    return
  }
  set groups {}
  dict for {pin corners} [dict get $latencies $clock] {
    set kind [expr {[[[$pin instance] cell] name] in [::clock_arrival::macros] ? "macros" : "registers"}]
    dict for {corner seconds} $corners {
      dict lappend groups "$kind $corner" [expr {$seconds * 1e12}]
    }
  }
  dict for {key values} $groups {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "insertion %-14s %5d pins  min %6.1f  mean %6.1f  max %6.1f ps" $key [llength $values] \
      [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
}

# setup and hold at each loaded corner
proc report_corner_slack {} {
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "corner %s  setup %6.1f ps  hold %6.1f ps" $name $setup $hold]
  }
  report_tns -digits 1
}

# worst slack over the loaded corners in ps, max for setup and min for hold
proc worst_corner_slack {min_max} {
  set worst ""
  foreach name [sta::scenes] {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $name] $min_max]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# {instance master} of every standard cell, to find what an edit added or resized
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# cells that an edit added or resized since the snapshot
proc changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    }
  }
  return $changed
}

# legalize only the given cells: the rest stay LOCKED, then return to PLACED
proc place_changed_cells {changed} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# {net {instance/pin ...}} of every signal net, to find the nets that an edit rewired
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# the router keeps a net's old wires unless they are removed: those of the changed cells and of every net whose
# pins changed since the snapshot
proc unroute_changed {cells before} {
  set block [ord::get_db_block]
  set nets {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set nets $name [$block findNet $name]
    }
  }

  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  return [dict size $nets]
}

# electrical violations at the loaded corners
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# one tie cell for each load, beside it, so that no constant net spans the block
proc repair_ties {} {
  set ports {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^TIE(HI|LO)} $master -> level]} {
      dict set ports $master/[expr {$level eq "HI" ? "H" : "L"}] 1
    }
  }
  foreach port [dict keys $ports] {
    repair_tie_fanout $port
  }
}

# the detailed placer wants fillers of each threshold flavour. Decaps are left out, since placed after routing
# they can break spacing to the wires.
proc place_kit_fillers {} {
  set masters {}
  foreach vt {R L SL} {
    lappend masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $masters
}
