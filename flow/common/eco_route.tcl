# An ECO's detailed route can stop with DRT-1231 at pins whose nets it routes
# again, where wires of untouched nets beside them cover the only access point.
# The nets of every cell within two microns of such a pin are then routed again
# as well, and the route is run once more. On the partition (flow of 0a9d7be)
# that stopped again with DRT-1231, so a third attempt removes
# every signal wire and routes the block again along its kept guides; the clock
# nets keep their wires. With attempts at 2 the route gives up after the
# neighbours' reroute instead.
proc route_eco {drc_report {attempts 3}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -save_guide_updates -verbose 1} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {$attempt >= $attempts || ![string match *DRT-1231* $message]} {
      error $message
    }
    if {$attempt == 2} {
      set count 0
      foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr count
        }
      }
      utl::warn FLW 756 "Routing stopped again at pins without an access point; all $count signal nets are routed again along their guides."
      continue
    }

    set pins {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $text] {
      dict set pins $pin 1
    }
    set boxes {}
    foreach pin [dict keys $pins] {
      set inst [$block findInst [file dirname $pin]]
      if {$inst ne "NULL"} {
        lappend boxes [$inst getBBox]
      }
    }

    set count 0
    foreach inst [$block getInsts] {
      set near [$inst getBBox]
      foreach box $boxes {
        if {[$near xMax] >= [$box xMin] - 2 * $dbu && [$near xMin] <= [$box xMax] + 2 * $dbu &&
            [$near yMax] >= [$box yMin] - 2 * $dbu && [$near yMin] <= [$box yMax] + 2 * $dbu} {
          foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
              odb::dbWire_destroy [$net getWire]
              incr count
            }
          }
          break
        }
      }
    }
    utl::warn FLW 755 "Routing stopped at [llength $boxes] pins without an access point; $count nets around them are routed again."
  }
}
