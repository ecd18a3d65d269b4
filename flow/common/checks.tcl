# read an SDC and stop on any name that matches nothing
proc read_sdc_strict {file} {
  sta::redirect_string_begin
  set failed [catch {read_sdc $file} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    utl::error FLW 710 "$file: $message"
  }
  if {[regexp -line {^.*not found.*$} $text line]} {
    utl::error FLW 711 "$file matches nothing: $line"
  }
}

proc check_constrained {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints -no_clock
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {[string trim $text] ne ""} {
    utl::error FLW 712 "Unconstrained endpoints or unclocked registers."
  }
}

# macros fixed inside the core, upright or mirrored about y, and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 713 "Macro $name is not fixed."
    }
    if {[$inst getOrient] ni {R0 MY}} {
      utl::error FLW 714 "Macro $name stands in [$inst getOrient]."
    }
    if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
      utl::error FLW 715 "Macro $name lies outside the core."
    }
    foreach {other other_box} $boxes {
      lassign $other_box u0 v0 u1 v1
      if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
        utl::error FLW 716 "Macros $name and $other overlap."
      }
    }
    lappend boxes $name [list $x0 $y0 $x1 $y1]
  }
}

# every supply pin on VDD or VSS
proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        if {$open < 10} {
          utl::warn FLW 717 "[$inst getName]/[[$iterm getMTerm] getName] is not on $expected."
        }
        incr open
      }
    }
  }
  if {$open} {
    utl::error FLW 718 "$open supply pins are not connected."
  }
}

# share of the standard cells (taps aside) in each threshold flavour
proc report_vt_share {} {
  set counts [dict create L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match TAPCELL* $master] || ![regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} continue
    dict incr counts $vt
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  dict for {vt count} $counts {
    puts [format "%-3s %6d cells %5.1f%%" ${vt}VT $count [expr {100.0 * $count / $total}]]
  }
  return [expr {double([dict get $counts SL]) / $total}]
}
