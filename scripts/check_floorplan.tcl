set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc open_block {path} {
  if {![file exists $path]} {
    verdict 0 database "$path is missing"
    return ""
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set ::dbu [$block getDbUnitsPerMicron]
  return $block
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc grow {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc blocks {block} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# cells, taps and macros over the core
proc utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # filler cells take the free area of a routed block
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  lassign [box_um [$block getCoreArea]] x0 y0 x1 y1
  return [expr {100.0 * $area / (($x1 - $x0) * ($y1 - $y0))}]
}

# Rows are cut at least this far from every macro. Cells are held to it too
# once they stand on rows; global placement alone leaves them between rows.
proc check_keepouts {block level margin} {
  set row_y [dict create]
  foreach row [$block getRows] {
    dict set row_y [[$row getBBox] yMin] 1
  }
  set cells {}
  set legal 1
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lappend cells $inst
    if {![dict exists $row_y [[$inst getBBox] yMin]]} {
      set legal 0
    }
  }

  set close {}
  foreach macro [blocks $block] {
    set keepout [grow [box_um [$macro getBBox]] [expr {$margin - 0.001}]]
    foreach row [$block getRows] {
      if {[overlaps $keepout [box_um [$row getBBox]]]} {
        lappend close "[$macro getName] row [$row getName]"
        break
      }
    }
    if {!$legal} continue
    foreach inst $cells {
      if {[overlaps $keepout [box_um [$inst getBBox]]]} {
        lappend close "[$macro getName] cell [$inst getName]"
        break
      }
    }
  }
  set what [expr {$legal ? "rows and cells" : "rows (cells not yet on rows)"}]
  verdict [expr {![llength $close]}] "$level keep-outs" \
    [expr {[llength $close] ? [join [lrange $close 0 4] ", "] : "$what at least $margin um from [llength [blocks $block]] macros"}]
}

proc check_orientations {block level} {
  set rotated {}
  foreach macro [blocks $block] {
    if {[$macro getOrient] ni {R0 MX MY R180}} {
      lappend rotated "[$macro getName] [$macro getOrient]"
    }
  }
  verdict [expr {![llength $rotated]}] "$level macro orientation" \
    [expr {[llength $rotated] ? [join $rotated ", "] : "no macro rotated"}]
}

proc check_layers {block level limit} {
  set tech [$block getTech]
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set setting [$block getMaxRoutingLayer]
  verdict [expr {$setting == $limit_level}] "$level routing layer setting" \
    "signals routed up to level $setting, limit $limit"

  set high {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $limit_level} {
          lappend high "[$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  verdict [expr {![llength $high]}] "$level signal layers" \
    [expr {[llength $high] ? [join [lrange $high 0 4] ", "] : "no port pin above $limit"}]
}

proc master_layers {tech master limit} {
  set limit_level [[$tech findLayer $limit] getRoutingLevel]
  set high {}
  set supply_layers {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[$mterm getSigType] in {POWER GROUND}} {
          lappend supply_layers [$layer getName]
        } elseif {[$layer getRoutingLevel] > $limit_level} {
          lappend high "[$mterm getName] [$layer getName]"
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit_level} {
      lappend high "obstruction [$layer getName]"
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  return [list $high $supply_layers]
}

# driver of a net: the port name, or the instance and its pin
proc driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

# The clock port behind a register's clock pin, through buffers, inverters
# and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lassign [driver $net] kind source
    if {$kind eq "port"} {
      return $source
    }
    if {$kind ne "inst"} break
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set term [$source findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return ""
}

# The next link of a chain behind a net: its scan_out port or the SI pin of
# the next flop, found through any buffers or inverters that repair added.
proc next_link {net index depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_out\[$index\]"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth >= 64} {
    return ""
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [next_link $output $index [expr {$depth + 1}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# the flops of a chain in order from its scan_in port, or an error text
proc trace_chain {block index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set flops {}
  set visited [dict create]
  while {$net ne "NULL"} {
    set link [next_link $net $index 0]
    if {$link eq "port"} {
      return [list ok $flops]
    }
    if {$link eq ""} break
    set flop [$link getInst]
    if {[dict exists $visited $flop]} {
      return [list error "chain $index loops at [$flop getName]"]
    }
    dict set visited $flop 1
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return [list error "chain $index stops after [llength $flops] flops"]
}

# Each chain reaches its scan_out port and holds flops of one clock only, and
# every scan flop of the level lies on exactly one chain.
proc check_chains {block level chains} {
  set seen [dict create]
  dict for {index clock} $chains {
    lassign [trace_chain $block $index] status result
    if {$status ne "ok"} {
      verdict 0 "$level scan chain $index" $result
      continue
    }
    set foreign 0
    foreach flop $result {
      dict incr seen [$flop getName]
      if {[clock_port $flop] ne $clock} {
        incr foreign
      }
    }
    verdict [expr {[llength $result] > 0 && !$foreign}] "$level scan chain $index" \
      "[llength $result] flops, $foreign not on $clock"
  }

  set missing 0
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      if {![dict exists $seen [$inst getName]]} {
        incr missing
      }
    } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
      incr plain
    }
  }
  set twice 0
  dict for {name count} $seen {
    if {$count > 1} {
      incr twice
    }
  }
  verdict [expr {!$missing && !$plain && !$twice}] "$level scan coverage" \
    "$missing scan flops on no complete chain, $twice on two, $plain flops without scan"
}

proc pin_boxes {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend found [$bterm getName] [box_um $box]
      }
    }
  }
  return $found
}

# Every pin of the pattern touches the given edge inside [low, high] um along it.
proc check_pins {block item pattern sides low high} {
  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set wrong {}
  set count 0
  foreach {name box} [pin_boxes $block $pattern] {
    incr count
    lassign $box x0 y0 x1 y1
    set ok 0
    foreach side $sides {
      if {$side in {south north}} {
        set along [expr {($x0 + $x1) / 2}]
      } else {
        set along [expr {($y0 + $y1) / 2}]
      }
      switch $side {
        south { set touch [expr {$y0 <= $die_y0 + 0.001}] }
        north { set touch [expr {$y1 >= $die_y1 - 0.001}] }
        west { set touch [expr {$x0 <= $die_x0 + 0.001}] }
        east { set touch [expr {$x1 >= $die_x1 - 0.001}] }
      }
      if {$touch && $along >= $low && $along <= $high} {
        set ok 1
      }
    }
    if {!$ok} {
      lappend wrong "$name at [format {(%.2f, %.2f)} [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]"
    }
  }
  set where "[join $sides { or }] edge, [format {%.1f to %.1f} $low $high] um"
  verdict [expr {$count && ![llength $wrong]}] "$item pins" \
    [expr {[llength $wrong] ? "[llength $wrong] of $count off the $where: [join [lrange $wrong 0 3] {, }]" : "$count on the $where"}]
}

proc check_partition {placed_path floorplan_path} {
  set floorplan [open_block $floorplan_path]
  if {$floorplan ne ""} {
    set value [utilization $floorplan]
    verdict [expr {abs($value - 54.0) <= 3.0}] "partition utilization" \
      [format {%.1f%% at the floorplan, planned 54%% within 3 points} $value]
  }

  set block [open_block $placed_path]
  if {$block eq ""} return
  puts [format {INFO partition utilization once placed: %.1f%%} [utilization $block]]

  check_orientations $block partition
  check_keepouts $block partition 1.0

  lassign [box_um [$block getDieArea]] x0 y0 x1 y1
  set pins [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    $bterm getName
  }]
  set wrong 0
  foreach name $pins {
    foreach {pin box} [pin_boxes $block $name] {
      lassign $box px0 py0 px1 py1
      set south [expr {$py0 <= $y0 + 0.001 && $px1 <= ($x0 + $x1) / 2}]
      set west [expr {$px0 <= $x0 + 0.001 && $py1 <= ($y0 + $y1) / 2}]
      if {!$south && !$west} {
        incr wrong
      }
    }
  }
  verdict [expr {!$wrong}] "partition pins" \
    "$wrong of [llength $pins] outside the south-west halves of the south and west edges"

  check_chains $block partition {0 clk 1 clk}
  check_layers $block partition M6
}

proc check_top {placed_path} {
  set block [open_block $placed_path]
  if {$block eq ""} return
  puts [format {INFO top utilization once placed: %.1f%%} [utilization $block]]

  lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
  set ratio [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  verdict [expr {abs($ratio - 1.6) <= 0.05}] "top aspect ratio" \
    [format {%.1f x %.1f um, %.3f:1} [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $ratio]

  # partition array
  set partitions [dict create]
  foreach inst [blocks $block] {
    if {[[$inst getMaster] getName] eq "vre_raycore" && [regexp {u_core([0-3])$} [$inst getName] -> core]} {
      dict set partitions $core $inst
    }
  }
  verdict [expr {[dict size $partitions] == 4}] "top partitions" "[dict size $partitions] of u_core0 to u_core3 found"
  if {[dict size $partitions] != 4} return

  set orients {0 R180 1 MX 2 MY 3 R0}
  set wrong {}
  dict for {core inst} $partitions {
    if {[$inst getOrient] ne [dict get $orients $core]} {
      lappend wrong "[$inst getName] [$inst getOrient]"
    }
  }
  verdict [expr {![llength $wrong]}] "top partition orientation" \
    [expr {[llength $wrong] ? [join $wrong ", "] : "SW R180, SE MX, NW MY, NE R0"}]

  lassign [box_um [[dict get $partitions 0] getBBox]] sw_x0 sw_y0 sw_x1 sw_y1
  lassign [box_um [[dict get $partitions 1] getBBox]] se_x0 se_y0 se_x1 se_y1
  lassign [box_um [[dict get $partitions 2] getBBox]] nw_x0 nw_y0 nw_x1 nw_y1
  lassign [box_um [[dict get $partitions 3] getBBox]] ne_x0 ne_y0 ne_x1 ne_y1
  set channels [list \
    "south vertical" [expr {$se_x0 - $sw_x1}] \
    "north vertical" [expr {$ne_x0 - $nw_x1}] \
    "west horizontal" [expr {$nw_y0 - $sw_y1}] \
    "east horizontal" [expr {$ne_y0 - $se_y1}]]
  set wide {}
  foreach {name width} $channels {
    if {$width <= 0.0 || $width > 12.0} {
      lappend wide [format {%s %.3f um} $name $width]
    }
  }
  set widths [lmap {name width} $channels {format %.3f $width}]
  verdict [expr {![llength $wide]}] "top channels" \
    [expr {[llength $wide] ? [join $wide ", "] : "[join $widths {, }] um, at most 12"}]

  # The channels' mouths and the west strip bound the pin regions.
  set channel_x0 $sw_x1
  set channel_x1 $se_x0
  set channel_y0 $sw_y1
  set channel_y1 $nw_y0
  set strip $sw_x0
  check_pins $block "top memory port" m_axi_* {south west} 0.0 100.0
  check_pins $block "top clock" clk* {south west} 0.0 20.0
  check_pins $block "top core reset" rst_n {south west} 0.0 100.0
  check_pins $block "top control port" s_axil_* north 0.0 $strip
  check_pins $block "top interrupt" irq north 0.0 $strip
  check_pins $block "top pixel stream" m_axis_* east [expr {$channel_y0 - 1.0}] [expr {$channel_y1 + 1.0}]
  check_pins $block "top scan" scan_* south [expr {$channel_x0 - 1.0}] [expr {$channel_x1 + 1.0}]

  check_orientations $block top
  check_keepouts $block top 1.0
  check_chains $block top {8 clk 9 clk 10 clk_lite}
  check_layers $block top M7

  lassign [master_layers [$block getTech] [[dict get $partitions 0] getMaster] M6] high supply
  verdict [expr {![llength $high] && $supply eq "M6"}] "partition view layers" \
    "[llength $high] signal pins or obstructions above M6, supply pins on [join $supply {, }]"
}

set root [file dirname [file dirname [file normalize [info script]]]]
set raycore_placed [expr {[info exists ::env(RAYCORE_PLACED)] ? $::env(RAYCORE_PLACED) : "$root/build/raycore/scan_stitch.odb"}]
set raycore_floorplan [expr {[info exists ::env(RAYCORE_FLOORPLAN)] ? $::env(RAYCORE_FLOORPLAN) : "$root/build/raycore/floorplan.odb"}]
set top_placed [expr {[info exists ::env(TOP_PLACED)] ? $::env(TOP_PLACED) : "$root/build/top/scan_stitch.odb"}]

check_partition $raycore_placed $raycore_floorplan
check_top $top_placed

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures items"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
