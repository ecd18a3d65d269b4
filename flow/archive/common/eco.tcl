# A new or resized cell can take the access points of its neighbours' pins, and
# the router then stops (DRT-1231) on nets that were not touched. The nets of
# every cell within a micron of a changed cell are routed again too.
proc unroute_neighbours {cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bucket [expr {4 * $dbu}]

  set grid {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    for {set i [expr {[$box xMin] / $bucket}]} {$i <= [$box xMax] / $bucket} {incr i} {
      for {set j [expr {[$box yMin] / $bucket}]} {$j <= [$box yMax] / $bucket} {incr j} {
        dict lappend grid $i,$j $inst
      }
    }
  }

  set neighbours {}
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $dbu}]
    set x1 [expr {[$box xMax] + $dbu}]
    set y0 [expr {[$box yMin] - $dbu}]
    set y1 [expr {[$box yMax] + $dbu}]
    for {set i [expr {$x0 / $bucket}]} {$i <= $x1 / $bucket} {incr i} {
      for {set j [expr {$y0 / $bucket}]} {$j <= $y1 / $bucket} {incr j} {
        if {![dict exists $grid $i,$j]} continue
        foreach other [dict get $grid $i,$j] {
          set near [$other getBBox]
          if {[$near xMax] >= $x0 && [$near xMin] <= $x1 && [$near yMax] >= $y0 && [$near yMin] <= $y1} {
            dict set neighbours [$other getName] $other
          }
        }
      }
    }
  }

  set count 0
  dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr count
      }
    }
  }
  return $count
}
