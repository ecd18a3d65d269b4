# Violations that the detailed router leaves at a crowded window
# The rebuild of b7481dd left 5 violations after 40 iterations, all within
# 4 um of each other at the hub corner, between brick-bus and note-data wires
# at cells whose pins sat a site apart; the router rips up and reroutes such a
# window again and again with the same pins. Each cell within reach of a
# violation, but for the clock tree's own cells, is legalized again with two
# free sites on either side, the other cells held, the wires of every net on
# those cells and of every net that a violation names are removed, but for nets
# with a non-default rule, and the router runs again from the global
# route's guides with every other wire kept.

# boxes and net names of the violations in a report of the router
proc route_violations {report} {
  if {![file exists $report]} {
    error "no violation report $report"
  }
  set boxes {}
  set nets {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    } elseif {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source $sources {
        if {[regexp {^net:(.*)$} $source -> name]} {
          lappend nets [string map {\\ {}} $name]
        }
      }
    } elseif {![regexp {^\s*violation type:|^\s*$} $line]} {
      close $file
      error "unparsed line in $report: $line"
    }
  }
  close $file
  return [list $boxes [lsort -unique $nets]]
}

# clock buffers, inverters and gates stay where the tree put them
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc clear_route_violations {report reach_um} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [route_violations $report] boxes net_names
  if {![llength $boxes]} {
    error "the router reported violations but $report lists none"
  }
  set reach [expr {$reach_um * $dbu}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[drives_clock $inst]} continue
    set box [$inst getBBox]
    foreach violation $boxes {
      lassign $violation x1 y1 x2 y2
      if {[$box xMax] >= $x1 * $dbu - $reach && [$box xMin] <= $x2 * $dbu + $reach &&
          [$box yMax] >= $y1 * $dbu - $reach && [$box yMin] <= $y2 * $dbu + $reach} {
        lappend cells $inst
        break
      }
    }
  }
  foreach inst $cells {
    dpl::set_padding_inst $inst 2 2
  }
  place_changed_cells $cells
  set nets [dict create]
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach name $net_names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set nets $name $net
    }
  }
  # A tree's root nets keep their wires and non-default rule: reopened, the
  # global router dropped the rule of clknet_0_clk_gated_0 and stopped with
  # GRT-0183 (heap underflow) on a signal net beside it.
  dict for {name net} $nets {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict unset nets $name
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 749 [format "%d violations: %d cells within %.1f um legalized again with two sites free on either side, %d nets to route again." \
    [llength $boxes] [llength $cells] $reach_um [dict size $nets]]
  return [dict size $nets]
}

# Up to passes rounds of clear_route_violations, each followed by a detailed
# route of the reopened nets, starting from the router's report of the route
# just made; the reports are prefix_1.rpt and on. Returns the violations left.
proc clear_violations_of_route {report prefix passes reach_um} {
  lassign [route_violations $report] boxes
  set left [llength $boxes]
  for {set pass 1} {$left && $pass <= $passes} {incr pass} {
    global_route -start_incremental
    clear_route_violations $report $reach_um
    global_route -end_incremental
    set report ${prefix}_$pass.rpt
    detailed_route -output_drc $report -verbose 1 -droute_end_iter 16
    set left [detailed_route_num_drvs]
    utl::info FLW 754 "Clearing pass $pass left $left routing violations."
  }
  return $left
}
