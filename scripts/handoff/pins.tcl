read_db $::env(HANDOFF_DATABASE)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die_box [$block getDieArea]
set die [list [$die_box xMin] [$die_box yMin] [$die_box xMax] [$die_box yMax]]

proc um {value} {
  global units
  return [format %.2f [expr {double($value) / $units}]]
}

proc interface {name} {
  foreach {pattern label} {
    m_axis_* "Pixel stream" m_axi_* "Memory" s_axil_aresetn "Lite reset" s_axil_* "Control"
    irq "Control" clk "Core clock" clk_lite "Lite clock" rst_n "Core reset" scan_* "Scan"
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return ""
}

proc edge_of {box outline} {
  lassign $outline left bottom right top
  set edges {}
  if {[$box yMin] <= $bottom} { lappend edges south }
  if {[$box yMax] >= $top} { lappend edges north }
  if {[$box xMin] <= $left} { lappend edges west }
  if {[$box xMax] >= $right} { lappend edges east }
  return [expr {[llength $edges] == 1 ? [lindex $edges 0] : "inside"}]
}

# the span along the edge a pin group takes
proc span {edge boxes} {
  set low {}
  set high {}
  foreach box $boxes {
    if {$edge in {south north}} {
      lappend low [$box xMin]
      lappend high [$box xMax]
    } else {
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set axis [expr {$edge in {south north} ? "x" : "y"}]
  return [list $axis [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

set rst [open $::env(HANDOFF_TABLES)/pins.rst w]

# top pins by interface
set top_groups [dict create]
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set label [interface [$bterm getName]]
  if {$label eq ""} {
    lappend missing [$bterm getName]
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set key [list $label [edge_of $box $die] [[$box getTechLayer] getName]]
      dict lappend top_groups $key $box
      dict set top_ports $key [$bterm getName] 1
    }
  }
}
if {[llength $missing]} {
  puts "FAIL pins: no interface for [lrange $missing 0 4]"
  exit 1
}
puts $rst ".. list-table::\n   :header-rows: 1\n"
puts $rst "   * - Interface\n     - Pins\n     - Edge\n     - Layer\n     - Span (um)"
foreach key [lsort -index 0 [dict keys $top_groups]] {
  lassign $key label edge layer
  lassign [span $edge [dict get $top_groups $key]] axis low high
  puts $rst "   * - $label\n     - [dict size [dict get $top_ports $key]]\n     - $edge\n     - $layer\n     - $axis [um $low] to [um $high]"
}
puts $rst ""

# partition pins by group, in the abstract and in each placement
set cores {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vre_raycore"} {
    lappend cores $inst
  }
}
set cores [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $cores]
if {[llength $cores] != 4} {
  puts "FAIL pins: [llength $cores] instances of vre_raycore, expected 4"
  exit 1
}
set master [[lindex $cores 0] getMaster]
set outline [list 0 0 [$master getWidth] [$master getHeight]]

proc partition_group {name} {
  foreach {pattern label} {
    bk_data* "Brick data" bk_ready "Returns to the dispatcher" st_* "Returns to the dispatcher" bk_* "Brick sideband"
    px_* "Pixel output" clk "Clock" rst_n "Reset and instance" core_id* "Reset and instance" scan_* "Scan"
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  return ""
}

set groups [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set label [partition_group [$mterm getName]]
  if {$label eq ""} {
    puts "FAIL pins: partition port [$mterm getName] has no group"
    exit 1
  }
  dict lappend groups $label [$mterm getName]
}

puts $rst ".. list-table::\n   :header-rows: 1\n"
set header "   * - Group\n     - Pins\n     - Layer\n     - Abstract (R0)"
foreach inst $cores {
  append header "\n     - ``[$inst getName]`` ([$inst getOrient])"
}
puts $rst $header
foreach label [dict keys $groups] {
  set names [dict get $groups $label]
  set boxes {}
  set layers {}
  foreach name $names {
    foreach mpin [[$master findMTerm $name] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
        dict set layers [[$box getTechLayer] getName] 1
      }
    }
  }
  set local_edge [edge_of [lindex $boxes 0] $outline]
  lassign [span $local_edge $boxes] axis low high
  set row "   * - $label\n     - [llength $names]\n     - [join [dict keys $layers] {, }]\n     - $local_edge, $axis [um $low] to [um $high]"
  foreach inst $cores {
    set xs {}
    set ys {}
    foreach name $names {
      set box [[$inst findITerm $name] getBBox]
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    append row "\n     - x [um [tcl::mathfunc::min {*}$xs]] to [um [tcl::mathfunc::max {*}$xs]],\n       y [um [tcl::mathfunc::min {*}$ys]] to [um [tcl::mathfunc::max {*}$ys]]"
  }
  puts $rst $row
}
puts $rst ""
close $rst
puts "PASS pins: [dict size $top_groups] top pin groups, [dict size $groups] partition groups in [llength $cores] placements"
