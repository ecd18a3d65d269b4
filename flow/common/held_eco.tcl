# load pins over their slew limit, read from the checker's report as {pin slack}
proc slew_violations {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin $slack
    }
  }
  return $pins
}

# Markers of the router's checker that name one of the given nets and another net,
# over the box of the given nets' cells with 2 um around it. Each marker is
# {type {nets} layer}. A marker of one net alone is left out: the routed
# partition holds such markers where no other net is near (the recorded sign-off
# run of fc58219 failed on none of them), and no other net's wires can clear them.
proc route_markers {names report macros} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set box {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set cell [[$iterm getInst] getBBox]
      set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
          [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
      }
    }
  }
  lassign $box x1 y1 x2 y2
  # in a session of its own, from a DEF of the block (flow/common/route_check.tcl)
  set def [file rootname $report].def
  write_def $def
  file delete -force $report
  exec env CHECK_DEF=$def CHECK_OUT=$report \
    CHECK_BOX=[list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    CHECK_MACROS=$macros \
    openroad -exit -no_init -threads 8 -log [file rootname $report].log flow/common/route_check.tcl >& /dev/null
  file delete -force $def
  if {![file exists $report]} {
    error "the router's checker wrote no report $report"
  }
  set markers {}
  set fh [open $report]
  set text [read $fh]
  close $fh
  set entries [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text]
  # every marker of the report must have been read
  if {[llength $entries] != 4 * [regexp -all {violation type:} $text]} {
    error "markers of $report are not read"
  }
  foreach {match type srcs layer} $entries {
    set nets {}
    foreach {m name} [regexp -all -inline {net:(\S+)} $srcs] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    set ours 0
    foreach name $nets {
      if {$name in $names} {
        set ours 1
      }
    }
    if {$ours && [llength $nets] >= 2} {
      lappend markers [list $type $nets $layer]
    }
  }
  return $markers
}

# A net whose loads miss the slew limit is split: the half of its loads farthest
# from the driver move to a new buffer of the driver's own cell, placed at their
# centre. Only that net and the new one are routed again. On the partition of
# 5a9d4f1 the one such net ran 83 loads over 23 um from a BUFx10, and its wire
# alone took the slew from 96 ps to 325 ps, so no threshold swap could meet it.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach {pin slack} [slew_violations] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew violation at $pin, which is no instance pin of the block"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set inserted {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4} {
      error "slew violations on net $name, which has no driver or too few loads to split"
    }
    set origin [[$driver getInst] getLocation]
    set far {}
    foreach iterm $loads {
      set location [[$iterm getInst] getLocation]
      lappend far [list [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}] $iterm]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach entry $far {
      set iterm [lindex $entry 1]
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set count [llength $far]
    set index [llength $inserted]
    set master [[[$driver getInst] getMaster] getName]
    set before [cell_masters]
    insert_buffer -buffer_cell $master -net $name -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    # insert_buffer appends a number to the names that it is given
    set added [changed_cells $before]
    if {[llength $added] != 1} {
      error "insert_buffer on net $name added [llength $added] cells"
    }
    lappend inserted {*}$added
    utl::info FLW 762 "Net $name ([llength $loads] loads) split: $count loads moved to [[lindex $added 0] getName] ($master)."
  }
  return $inserted
}

# names of the nets that have wires
proc routed_net_names {} {
  set names [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set names [$net getName] 1
    }
  }
  return $names
}

# nets to route after an edit: those that lost their wires, and new ones with pins to join
proc nets_to_route {routed_before} {
  set route {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $routed_before [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend route [$net getName]
    }
  }
  return $route
}

# Route the listed nets of a routed block again with every other wire held,
# and copy their wires back. Returns 0 when the held route fails.
proc route_held_nets {build route macros layers} {
  # The route itself runs in a session of its own with every other wire held
  # (flow/common/held_route.tcl), and its wires are copied back here. A violation
  # against a held wire cannot clear there, so that wire's net is routed too in
  # the next attempt: on the partition of 5a9d4f1 the new buffer's net kept one M2
  # short against a held net beside the buffer. The router there does not see
  # corner spacing against held wires either, so after each copy the router's
  # checker runs on the block's DEF, where every net is ordinary
  # (flow/common/route_check.tcl), and the other net of each
  # marker beside the copied wires stays an ordinary net with its wires in the
  # next attempt, which routes the listed nets again from scratch.
  set block [ord::get_db_block]
  set keep {}
  for {set attempt 1} {1} {incr attempt} {
    foreach {file names} [list $build/eco_nets.txt $route $build/eco_keep.txt $keep] {
      set fh [open $file w]
      puts $fh [join $names "\n"]
      close $fh
    }
    write_def $build/eco_unrouted.def
    file delete -force $build/logs/eco_held_drc.rpt
    set failed [catch {
      exec env HELD_DEF=$build/eco_unrouted.def HELD_NETS=$build/eco_nets.txt HELD_KEEP=$build/eco_keep.txt \
        HELD_OUT=$build/eco_held.def HELD_DRC=$build/logs/eco_held_drc.rpt \
        HELD_MACROS=$macros HELD_LAYERS=$layers \
        openroad -exit -no_init -threads 8 -log $build/logs/eco_held_route_$attempt.log flow/common/held_route.tcl >& /dev/null
    } message]
    if {$failed} {
      set held {}
      if {[file exists $build/logs/eco_held_drc.rpt]} {
        set fh [open $build/logs/eco_held_drc.rpt]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $fh]] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set held [$net getName] $net
          }
        }
        close $fh
      }
      if {$attempt >= 5 || [dict size $held] == 0} {
        utl::warn FLW 765 "The held route of [llength $route] nets failed ($message, $build/logs/eco_held_route_$attempt.log)."
        return 0
      }
      dict for {name net} $held {
        odb::dbWire_destroy [$net getWire]
        lappend route $name
        set keep [lsearch -all -inline -exact -not $keep $name]
      }
      utl::warn FLW 768 "Held route attempt $attempt left violations against [dict size $held] held nets, which are routed as well in the next attempt."
      continue
    }
    foreach name $keep {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set segments 0
    set copied [concat $route $keep]
    dict for {name text} [def_net_routes $build/eco_held.def $copied] {
      incr segments [encode_def_route [$block findNet $name] $text]
    }
    utl::info FLW 766 "Wires of [llength $route] routed and [llength $keep] kept nets copied from held route attempt $attempt, $segments segments."
    set markers [route_markers $copied $build/logs/eco_check_$attempt.rpt $macros]
    set others [dict create]
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        if {$name ni $copied && [$block findNet $name] ne "NULL"} {
          dict set others $name 1
        }
      }
    }
    if {[llength $markers] == 0} {
      utl::info FLW 772 "The checker finds no marker between the copied wires and other nets."
      break
    }
    if {$attempt >= 5 || [dict size $others] == 0} {
      utl::warn FLW 773 "[llength $markers] markers between the copied wires and other nets remain after attempt $attempt, listed in $build/logs/eco_check_$attempt.rpt."
      break
    }
    foreach name $route {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    lappend keep {*}[dict keys $others]
    utl::warn FLW 774 "[llength $markers] markers between the copied wires and [dict size $others] other nets after attempt $attempt: those nets stay ordinary in the next attempt."
  }
  return 1
}
