# Signal pins of the standard cells in the top's horizontal channel, from a
# placed or routed database: the ten densest 2 x 2 um bins of the channel between
# x = 200 and 400 um, and the fill and pins of each 1 um row from x = 254 to 290 um
# (the hub corner of the west partitions' pins).
#   openroad -exit -no_init scripts/channel_pins.tcl   with CHANNEL_DB=<database>
read_db $::env(CHANNEL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {u_core0 u_core2} {
  if {[$block findInst $name] eq "NULL"} {
    error "$::env(CHANNEL_DB) has no partition $name"
  }
}
set south [[[$block findInst u_core0] getBBox] yMax]
set north [[[$block findInst u_core2] getBBox] yMin]
set bins [dict create]
set rows [dict create]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $south / double($dbu) || $y > $north / double($dbu)} continue
  incr cells
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    incr pins
    lassign [$iterm getAvgXY] found px py
    set px [expr {$px / double($dbu)}]
    if {$px >= 200 && $px < 400} {
      dict incr bins "[expr {2 * int($px / 2)}] [expr {2 * int($py / double($dbu) / 2)}]"
    }
  }
  if {$x >= 254 && $x < 290} {
    set row [expr {int($y)}]
    if {![dict exists $rows $row]} {
      dict set rows $row [list 0.0 0]
    }
    lassign [dict get $rows $row] area count
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    dict set rows $row [list $area [expr {$count + $pins}]]
  }
}
if {$cells == 0 || [dict size $bins] == 0} {
  error "no standard cell in the channel of $::env(CHANNEL_DB)"
}
set ranked {}
dict for {key value} $bins {
  lappend ranked [list $key $value]
}
puts "densest 2 x 2 um bins (signal pins at x y um):"
foreach pair [lrange [lsort -integer -decreasing -index 1 $ranked] 0 9] {
  lassign $pair key value
  puts [format "  %d at %s" $value $key]
}
puts "rows from x = 254 to 290 um (fill of 36 um2, signal pins):"
foreach row [lsort -integer -decreasing [dict keys $rows]] {
  lassign [dict get $rows $row] area count
  puts [format "  y %d um: %3.0f%%, %d pins" $row [expr {100.0 * $area / 36.0}] $count]
}
