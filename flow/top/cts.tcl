source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/top/scan_reorder.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
read_corner_views
read_db $::env(TOP_BUILD)/repair.odb
read_tree_constraints
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_buffer BUFx12f_ASAP7_75t_L
set delay_buffer BUFx4_ASAP7_75t_L

# The trunk reaches the partitions, whose own trees add their insertion
# behind it, so its few buffers are SLVT to leave that insertion room
# under the limit.
set trunk_buffer BUFx12f_ASAP7_75t_SL

proc pin_centre {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc add_clock_buffer {name master input output x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $buffer
}

# A chain of delay buffers goes between a branch's head pins and their net,
# and the input of its first buffer becomes the new head of the branch.
proc delay_branch {head prefix master count} {
  set block [ord::get_db_block]
  lassign [pin_centre [lindex $head 0]] x y
  set index 0
  for {set added 0} {$added < $count} {incr added} {
    while {[$block findInst ${prefix}_$index] ne "NULL"} {
      incr index
    }
    set name ${prefix}_$index
    set net [[lindex $head 0] getNet]
    set delayed [odb::dbNet_create $block $name]
    $delayed setSigType CLOCK
    foreach iterm $head {
      $iterm disconnect
      $iterm connect $delayed
    }
    set buffer [add_clock_buffer $name $master $net $delayed $x $y]
    set head [list [$buffer findITerm A]]
  }
  return $head
}

# mean latency of rising edges at the given timing pins, in ps, taking the
# later corner at each pin
proc mean_latency {pins} {
  sta::worst_slack_cmd max
  set sum 0.0
  foreach pin $pins {
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set sum [expr {$sum + [tcl::mathfunc::max {*}[dict values [lindex [dict values $times] 0]]]}]
  }
  return [expr {$sum / [llength $pins] * 1e12}]
}

proc db_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# nets of the tree below a net, found by walking down through its buffers
proc clock_tree_nets {root_net} {
  set nets [list $root_net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      if {![$iterm isInputSignal] || ![string match BUF* [[[$iterm getInst] getMaster] getName]]} continue
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend nets [$output getNet]
      }
    }
  }
  return $nets
}

# clock pins of the flops below a net, through the buffers of its tree but not through a clock gate
proc tree_flop_pins {net} {
  set pins {}
  foreach tree_net [clock_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend pins [db_pin $iterm]
      }
    }
  }
  return $pins
}

proc clock_gates_below {net} {
  set gates {}
  foreach tree_net [clock_tree_nets $net] {
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend gates [$iterm getInst]
      }
    }
  }
  return $gates
}

# points along a path of waypoints, one every spacing um
proc trunk_stops {waypoints spacing} {
  set stops {}
  set travelled 0.0
  foreach from [lrange $waypoints 0 end-1] to [lrange $waypoints 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    for {set at [expr {$spacing - $travelled}]} {$at < $length} {set at [expr {$at + $spacing}]} {
      set share [expr {$at / $length}]
      lappend stops [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
    }
    set travelled [expr {fmod($travelled + $length, $spacing)}]
  }
  return $stops
}

proc view_insertion {library} {
  set file [open $library]
  set lines [split [read $file] "\n"]
  close $file
  set times {}
  set kind ""
  foreach line $lines {
    if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} continue
    if {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
      lappend times $value
      set kind ""
    }
  }
  if {![llength $times]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set partition_insertion [view_insertion $::env(RAYCORE_LIB_SLOW)]
set fast_insertion [view_insertion $::env(RAYCORE_LIB_FAST)]

# clk sinks
set clock_net [[$block findBTerm clk] getNet]
set partition_pins {}
set slice_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "vre_raycore"} {
    lappend partition_pins $iterm
  } elseif {[$master isBlock]} {
    lappend slice_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $partition_pins] != 4 || [llength $slice_pins] != 4} {
  error "expected 4 partition and 4 slice clock pins on clk"
}

# The slice macros leave the net until the register tree is built and then
# hang on its nearest leaves, or the tree builder clocks them on a macro tree
# of their own.
foreach iterm $slice_pins {
  $iterm disconnect
}

# trunk
# It runs east under the slice columns, north along the strip's east edge and
# east again along the horizontal channel to the hub, a buffer every 60 um.
set hub_x 0.0
set hub_y 0.0
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  set hub_x [expr {$hub_x + $x / 4}]
  set hub_y [expr {$hub_y + $y / 4}]
}
set port_box [[$block findBTerm clk] getBBox]
set port_x [expr {[$port_box xMin] / double($dbu)}]
set core [$block getCoreArea]
set core_south [expr {[$core yMin] / double($dbu)}]
set array_west $hub_x
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "vre_raycore"} {
    set array_west [expr {min($array_west, [[$inst getBBox] xMin] / double($dbu))}]
  }
}
set leg_x [expr {$array_west - 8.0}]
set leg_y [expr {$core_south + 2.0}]
set waypoints [list [list $port_x $leg_y] [list $leg_x $leg_y] [list $leg_x $hub_y] [list $hub_x $hub_y]]

set stops [trunk_stops $waypoints 60.0]
lappend stops [list [expr {$hub_x - 3.0}] $hub_y]

foreach iterm $partition_pins {
  $iterm disconnect
}
set input $clock_net
set trunk_nets {}
set index 0
foreach stop $stops {
  set output [odb::dbNet_create $block clk_trunk_$index]
  $output setSigType CLOCK
  add_clock_buffer clk_trunk_buffer_$index $trunk_buffer $input $output {*}$stop
  lappend trunk_nets $output
  set input $output
  incr index
}

# Each partition's pin gets a trunk buffer of its own just outside the
# partition's edge. With the four pins on one buffer the pins had 108 ps of
# slew, against the limit of 60.
set partition_heads {}
foreach iterm $partition_pins {
  lassign [pin_centre $iterm] x y
  set box [[$iterm getInst] getBBox]
  set edges [dict create \
    west [expr {$x - [$box xMin] / double($dbu)}] east [expr {[$box xMax] / double($dbu) - $x}] \
    south [expr {$y - [$box yMin] / double($dbu)}] north [expr {[$box yMax] / double($dbu) - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $edges] 0]
  switch $side {
    west { set x [expr {[$box xMin] / double($dbu) - 2.0}] }
    east { set x [expr {[$box xMax] / double($dbu) + 1.0}] }
    south { set y [expr {[$box yMin] / double($dbu) - 1.0}] }
    north { set y [expr {[$box yMax] / double($dbu) + 0.5}] }
  }
  set name clk_partition_[llength $partition_heads]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  set buffer [add_clock_buffer $name $trunk_buffer $input $net $x $y]
  $iterm connect $net
  lappend partition_heads [$buffer findITerm A]
}

# register taps
# The top's registers in the west strip and those in the channels and at the
# hub get trees of their own, each tapped from the trunk buffer nearest its
# centroid. One tree over both would cross the partition array.
set regions [dict create strip {} hub {}]
foreach iterm $register_pins {
  lassign [pin_centre $iterm] x y
  dict lappend regions [expr {$x < $array_west ? "strip" : "hub"}] $iterm
}
set tree_nets {}
set region_heads [dict create]
dict for {region iterms} $regions {
  if {![llength $iterms]} continue
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set centre_x [expr {$sum_x / [llength $iterms]}]
  set centre_y [expr {$sum_y / [llength $iterms]}]
  set tap 0
  set nearest inf
  for {set index 0} {$index < [llength $stops]} {incr index} {
    lassign [lindex $stops $index] x y
    set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set tap $index
    }
  }
  set net [odb::dbNet_create $block clk_$region]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [lindex $stops $tap] x y
  set buffer [add_clock_buffer clk_${region}_tap $tree_buffer [lindex $trunk_nets $tap] $net $x [expr {$y + 2.0}]]
  dict set region_heads $region [list [$buffer findITerm A]]
  lappend tree_nets clk_$region
  utl::info FLW 719 "[llength $iterms] $region registers tapped from trunk buffer $tap."
}

# strip parts
# The slice macros fill the middle of the strip. Over the whole strip the
# builder pushed its branch points off the macros into a knot east of them,
# from which its last level ran up to 175 um to the leaves, so the flops
# arrived from 527 to 705 ps by their distance from the knot. The strip's
# sinks are split into the free areas around the macros, each with a tree of
# its own, and repeaters every 60 um take clk_strip to each tree's root.
# The strip's clock gates get a tree of their own, ahead of the parts' delay
# chains: behind the south part's repeaters and chain the u_means gates were
# clocked at 555 ps and their flops came 110 to 164 ps after the free flops,
# and a late gated branch can only be moved, an early one also delayed.
set slice_west inf
set slice_east -inf
set slice_south inf
set slice_north -inf
set column_edges {}
set row_edges {}
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  set west [expr {[$box xMin] / double($dbu)}]
  set east [expr {[$box xMax] / double($dbu)}]
  set south [expr {[$box yMin] / double($dbu)}]
  set north [expr {[$box yMax] / double($dbu)}]
  set slice_west [expr {min($slice_west, $west)}]
  set slice_east [expr {max($slice_east, $east)}]
  set slice_south [expr {min($slice_south, $south)}]
  set slice_north [expr {max($slice_north, $north)}]
  lappend column_edges $west $east
  lappend row_edges $south $north
}
set column_edges [lsort -real -unique $column_edges]
set row_edges [lsort -real -unique $row_edges]
set gap_x [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
set gap_y [expr {([lindex $row_edges 1] + [lindex $row_edges 2]) / 2}]

set strip_net [$block findNet clk_strip]
lassign [pin_centre [[$block findInst clk_strip_tap] findITerm A]] tap_x tap_y
set parts [dict create]
foreach iterm [$strip_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [pin_centre $iterm] x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend parts gates $iterm
  } elseif {$y < $slice_south} {
    dict lappend parts south $iterm
  } elseif {$y > $slice_north} {
    dict lappend parts north $iterm
  } elseif {$x > $slice_east} {
    dict lappend parts east $iterm
  } elseif {$x < $slice_west} {
    dict lappend parts west $iterm
  } else {
    dict lappend parts middle $iterm
  }
}
set tree_nets [lsearch -all -inline -not -exact $tree_nets clk_strip]
set strip_heads [dict create]
dict for {part iterms} $parts {
  set west inf
  set east -inf
  set south inf
  set north -inf
  foreach iterm $iterms {
    lassign [pin_centre $iterm] x y
    set west [expr {min($west, $x)}]
    set east [expr {max($east, $x)}]
    set south [expr {min($south, $y)}]
    set north [expr {max($north, $y)}]
  }
  set centre_x [expr {($west + $east) / 2}]
  set centre_y [expr {($south + $north) / 2}]
  # the tap stands in the free column east of the macros, and the middle is
  # reached through the gap between the slice rows
  if {$part in {middle west}} {
    set waypoints [list [list $tap_x $tap_y] [list $tap_x $gap_y] [list $centre_x $gap_y] [list $centre_x $centre_y]]
  } else {
    set waypoints [list [list $tap_x $tap_y] [list $tap_x $centre_y] [list $centre_x $centre_y]]
  }
  set input $strip_net
  set index 0
  foreach stop [trunk_stops $waypoints 60.0] {
    set output [odb::dbNet_create $block clk_strip_trunk_${part}_$index]
    $output setSigType CLOCK
    add_clock_buffer clk_strip_trunk_${part}_$index $tree_buffer $input $output {*}$stop
    set input $output
    incr index
  }
  set net [odb::dbNet_create $block clk_strip_$part]
  $net setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  set buffer [add_clock_buffer clk_strip_${part}_tap $tree_buffer $input $net $centre_x $centre_y]
  dict set strip_heads $part [list [$buffer findITerm A]]
  lappend tree_nets clk_strip_$part
  utl::info FLW 728 "[llength $iterms] strip sinks in the $part part, $index repeaters from the strip tap."
}

# clk_lite trunk
# It runs from the port through the gap between the slice columns to the lite
# registers, a buffer every 60 um like the clk trunk. Driven by the port alone,
# that 300 um wire was estimated at 196 ps here and routed at 101 ps, which
# left the lite registers 80 ps ahead of clk after routing.
set lite_port_net [[$block findBTerm clk_lite] getNet]
set lite_sinks [$lite_port_net getITerms]
set sum_x 0.0
set sum_y 0.0
foreach iterm $lite_sinks {
  lassign [pin_centre $iterm] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set lite_x [expr {$sum_x / [llength $lite_sinks]}]
set lite_y [expr {$sum_y / [llength $lite_sinks]}]
set lite_box [[$block findBTerm clk_lite] getBBox]
set lite_port_x [expr {[$lite_box xMin] / double($dbu)}]
set lite_stops [trunk_stops [list [list $lite_port_x $leg_y] [list $gap_x $leg_y] [list $gap_x $lite_y] \
  [list $lite_x $lite_y]] 60.0]
set lite_stops [linsert $lite_stops 0 [list $lite_port_x $leg_y]]
foreach iterm $lite_sinks {
  $iterm disconnect
}
set input $lite_port_net
set index 0
foreach stop $lite_stops {
  set output [odb::dbNet_create $block clk_lite_trunk_$index]
  $output setSigType CLOCK
  add_clock_buffer clk_lite_trunk_buffer_$index $trunk_buffer $input $output {*}$stop
  set input $output
  incr index
}
foreach iterm $lite_sinks {
  $iterm connect $input
}
set lite_tree_net [$input getName]
utl::info FLW 723 "clk_lite trunk of [llength $lite_stops] buffers to ([format %.1f $lite_x], [format %.1f $lite_y])."

# clock gates
# Each gate is a sink of its region's tree and the root of a tree of its own,
# which the builder makes only for a listed net. The nets are renamed, since
# the builder looks them up by name and the hierarchical names carry brackets.
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  $net rename clk_gated_[llength $gated_nets]
  $net setSigType CLOCK
  lappend gated_nets [$net getName]
}
utl::info FLW 724 "[llength $gated_nets] clock gates get trees of their own."

# register trees
clock_tree_synthesis -clk_nets [concat $tree_nets $lite_tree_net $gated_nets] -root_buf $tree_buffer -buf_list $tree_buffer \
  -sink_clustering_enable -balance_levels
set_propagated_clock [all_clocks]

# stray flops
# The builder's clusters now and then take in a flop from far off: one flop
# 112 um from its leaf had 109 ps of clock slew. A flop more than 40 um from
# its leaf buffer moves to the nearest leaf of the same tree, if that is at
# least 20 um nearer.
set strays 0
foreach root [concat $tree_nets $lite_tree_net $gated_nets] {
  set leaves {}
  foreach net [clock_tree_nets [$block findNet $root]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend flops $iterm
      }
    }
    if {[llength $flops]} {
      lappend leaves [list $net {*}[pin_centre $driver] $flops]
    }
  }
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y flops
    foreach iterm $flops {
      lassign [pin_centre $iterm] x y
      set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
      if {$distance <= 40.0} continue
      set best $net
      set nearest $distance
      foreach other $leaves {
        lassign $other other_net other_x other_y
        set span [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$span < $nearest} {
          set best $other_net
          set nearest $span
        }
      }
      if {$nearest > $distance - 20.0} continue
      $iterm disconnect
      $iterm connect $best
      incr strays
    }
  }
}
utl::info FLW 729 "$strays stray flops moved to a nearer leaf of their tree."

# slice macros
# Each slice macro gets a buffer beside its clock pin, fed from the net above
# the nearest register leaf, so that it is clocked with the flops around it.
# Only leaves that drive flops count. The builder puts the clock gates on a
# shallow tree of their own (the "for macros" net of CTS-0011), whose leaves
# arrive 120 to 160 ps ahead of the register leaves, and a slice hung on one
# of them was the top's earliest clock pin, at 238 ps.
set leaves {}
foreach region_net $tree_nets {
  foreach net [clock_tree_nets [$block findNet $region_net]] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
}
set macro_buffer [[ord::get_db] findMaster $tree_buffer]
set macro_nets {}
foreach iterm $slice_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $leaf
      set nearest $distance
    }
  }
  set macro [$iterm getInst]
  set name clkbuf_macro_[regsub -all {[^A-Za-z0-9]+} [$macro getName] _]
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set x [expr {$pin_x - [$macro_buffer getWidth] - $dbu}]
  if {[$macro getOrient] eq "MY"} {
    set x [expr {$pin_x + $dbu}]
  }
  $buffer setLocation $x [expr {$pin_y - [$macro_buffer getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lappend macro_nets $net
  utl::info FLW 720 "[$macro getName] clocked beside its pin from the net above [$best getName],\
    [format %.1f [expr {$nearest / double($dbu)}]] um away."
}
estimate_parasitics -placement

# Each branch is delayed at its head until its mean lies within half a delay
# buffer of the target. A gap gets its whole chain at once, counted from the
# delay that the last buffers of the branch gave, and rounded down the first
# time, since a branch that ends late cannot be taken back.
proc balance_branches {branches target} {
  set steps [dict map {name branch} $branches { expr 24.0 }]
  set added {}
  for {set round 0} {$round < 6} {incr round} {
    set latencies [dict map {name branch} $branches {
      expr {[mean_latency [dict get $branch pins]] + [dict get $branch offset]}
    }]
    utl::info FLW 721 "clock branches (ps): [dict map {name latency} $latencies {format %.1f $latency}]"
    dict for {name record} $added {
      lassign $record before count
      set step [expr {([dict get $latencies $name] - $before) / $count}]
      if {$step > 4.0} {
        dict set steps $name $step
      }
    }
    set added {}
    dict for {name latency} $latencies {
      set gap [expr {$target - $latency}]
      if {$gap < 12.0} continue
      set count [expr {max(1, $round ? round($gap / [dict get $steps $name]) : int($gap / [dict get $steps $name]))}]
      dict set branches $name head [delay_branch [dict get $branches $name head] [dict get $branches $name prefix] \
        [dict get $branches $name master] $count]
      dict set added $name [list $latency $count]
    }
    if {![dict size $added]} break
    estimate_parasitics -placement
  }
  return $branches
}

# latency balance
# A partition's registers see the hub latency plus the insertion that its
# view gives. The clk branches are balanced to the latest of them, and the
# clk_lite tree, whose control registers exchange commands and status with
# clk registers, to the same target at its root.
set lite_head {}
foreach iterm [[$block findNet $lite_tree_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend lite_head $iterm
  }
}
# The partitions' buffers are delayed with a trunk buffer: a BUFx4 driving the
# four partition pins added 102 ps and 259 ps of slew there.
set branches [dict create \
  partitions [dict create head $partition_heads pins [get_pins u_core*/clk] offset $partition_insertion \
    prefix clk_partitions_delay master $trunk_buffer]]
dict for {part head} $strip_heads {
  if {$part eq "gates"} continue
  dict set branches strip_$part [dict create head $head pins [tree_flop_pins [$block findNet clk_strip_$part]] \
    offset 0.0 prefix clk_strip_${part}_delay master $delay_buffer]
}
dict set branches hub [dict create head [dict get $region_heads hub] pins [tree_flop_pins [$block findNet clk_hub]] \
  offset 0.0 prefix clk_hub_delay master $delay_buffer]
dict set branches lite [dict create head $lite_head pins [tree_flop_pins [$block findNet $lite_tree_net]] offset 0.0 \
  prefix clk_lite_delay master $delay_buffer]
proc latest_branch {branches} {
  set latest 0.0
  foreach name [dict keys $branches] {
    if {$name eq "lite"} continue
    set latest [expr {max($latest, [mean_latency [dict get $branches $name pins]] + [dict get $branches $name offset])}]
  }
  utl::info FLW 722 [format "clock branches balanced to %.1f ps" $latest]
  return $latest
}
set branches [balance_branches $branches [latest_branch $branches]]

# The delay chains are stacked at their heads until legalized, and spread
# they add delay (42 ps on the fifteen of clk_lite), so the branches are
# balanced again after each placement.
detailed_placement
estimate_parasitics -placement
set branches [balance_branches $branches [latest_branch $branches]]

# gate clock nets
# The gates' own trees cover the strip with a few long leaves: at 44f2f19 one
# BUFx12f drove 22 gates over 181 um, and the u_means gates read 432 ps of
# clock slew here and 481 ps at sign-off. Far gates get buffers of their own,
# grouped as the slow register leaves are, before the gated branches are
# balanced.
estimate_parasitics -placement
set gate_clock_pins {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_clock_pins [sta::find_pin [$inst getName]/CLK]
  }
}
split_slow_clock_leaves 50.0 20.0 $gate_clock_pins ICG*
detailed_placement
estimate_parasitics -placement

# gated branches
# Listed as nets of their own, the gated trees are not balanced against the
# free flops: a gate sits on the builder's gate tree and its flops see the
# gate and their own tree on top. Each gate's clock pin moves to the clock net
# whose arrival, with 0.2 ps/um for the wire, is early or late by the gated
# branch's offset from the free flops of its region, and a chain of delay
# buffers takes up what remains early beyond 12 ps. The candidates are the
# nets of the gate's clock whose nearest load lies within 60 um, with the
# arrival at that load and 5 ps for each gate that joined the net in the same
# round. A gate taken to a trunk net gets a BUFx12f of its own beside it:
# eight gates on the last trunk net, each behind a delay chain, raised the
# partitions' clock pin slew from 108 to 154 ps. So does a gate whose nearest
# load on the net lies over 20 um away: the descriptor gates came 70 ps later
# than predicted on 60 um stubs, whose slew slows the x1 gate itself. The
# partitions' nets, the strip parts' repeaters and the branches' delay chains
# take no gate: on the BUFx4 chains ten gates each held back whole strip parts
# by up to 150 ps, and the balance then raised every branch to 739 ps. The one
# exception is the clk_lite chain, which carries two gates only, each behind a
# buffer of its own: clk_lite has no earlier net near its gates, and the
# control gate's 658 registers came 116 ps after the free lite registers, with
# its clock pin on a leaf of the lite tree (make top-cts at 688b4e9).
# A late gate may also move to a net that is earlier than it needs, since the
# next round delays an early branch: with no net within 6 ps of its target,
# u_annotate's beat gate (293 registers) stayed 86 ps late at the hub
# (make top-cts at b99755a). In the last round that moves gates no later round
# delays a branch, so a move there must be expected nearer its target than the
# gate stands: with the placement of 0.80 density, the gate of
# u_propagate/u_means/g_entry[10], 55.8 ps late, went to clk_trunk_0 in that
# round at 176.9 ps early expected and came out 320.9 ps early, and the setup
# repair after the tree then started from -489.8 ps.
set regions [dict create strip clk_strip hub clk_hub lite $lite_tree_net]
set gate_region [dict create]
set gate_heads [dict create]
dict for {region net_name} $regions {
  foreach gate [clock_gates_below [$block findNet $net_name]] {
    dict set gate_region [$gate getName] $region
    dict set gate_heads [$gate getName] [$gate findITerm CLK]
  }
}
set candidate_roots [dict create strip $clock_net hub $clock_net lite $lite_port_net]
set moved 0
set delayed 0
set feeds 0
for {set round 0} {$round < 6} {incr round} {
  set free [dict map {region net_name} $regions { mean_latency [tree_flop_pins [$block findNet $net_name]] }]
  set offsets [dict create]
  dict for {name region} $gate_region {
    set gate [$block findInst $name]
    set pins [tree_flop_pins [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} continue
    dict set offsets $name [expr {[mean_latency $pins] - [dict get $free $region]}]
  }
  set values [dict values $offsets]
  utl::info FLW 725 [format "gated branches %d, %+.1f to %+.1f ps from the free flops of their region" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  if {[tcl::mathfunc::max {*}[lmap value $values { expr {abs($value)} }]] < 12.0} break
  if {$round == 5} break

  set taps [dict create]
  foreach root [lsort -unique [dict values $candidate_roots]] {
    set candidates {}
    foreach net [clock_tree_nets $root] {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $net in $macro_nets} continue
      set driver_name [[$driver getInst] getName]
      if {[regexp {^clk_(gate_|partition|strip_trunk|strip_tap)|_delay_[0-9]+$} $driver_name] &&
          ![string match clk_lite_delay_* $driver_name]} continue
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [$iterm getAvgXY] found x y
        lappend loads [list $x $y [mean_latency [list [db_pin $iterm]]]]
      }
      lappend candidates [list $net [regexp {^clk_(lite_|strip_)?trunk|^clk_lite_delay_} $driver_name] $loads]
    }
    dict set taps [$root getName] $candidates
  }
  set joined [dict create]
  dict for {name offset} $offsets {
    set head [dict get $gate_heads $name]
    if {abs($offset) < 12.0} continue
    if {$offset > 0 || $round == 0} {
      set wanted [expr {[mean_latency [list [db_pin $head]]] - $offset}]
      lassign [$head getAvgXY] found gate_x gate_y
      set best ""
      foreach tap [dict get $taps [[dict get $candidate_roots [dict get $gate_region $name]] getName]] {
        lassign $tap net trunk loads
        set distance inf
        foreach load $loads {
          lassign $load x y load_arrival
          set span [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
          if {$span < $distance} {
            set distance $span
            set arrival $load_arrival
          }
        }
        if {$distance > 60.0} continue
        set feed [expr {$trunk || $distance > 20.0}]
        set arrival [expr {$arrival + 0.2 * $distance + ($feed ? 20.0 : 0.0)}]
        if {[dict exists $joined [$net getName]]} {
          set arrival [expr {$arrival + 5.0 * [dict get $joined [$net getName]]}]
        }
        if {$arrival > $wanted + 6.0} continue
        set score [expr {$wanted - $arrival + 0.1 * $distance}]
        if {$best eq "" || $score < $best_score} {
          set best $net
          set best_score $score
          set best_arrival $arrival
          set best_feed $feed
        }
      }
      set last [expr {$round == 4}]
      if {$best ne "" && $best ne [$head getNet] && (($offset > 0 && !$last) || abs($wanted - $best_arrival) <= abs($offset) - 12.0)} {
        puts [format "gate %s %+.1f ps: from %s to %s, %+.1f ps expected" $name $offset [[$head getNet] getName] \
          [$best getName] [expr {$best_arrival - $wanted}]]
        if {$best_feed} {
          set feed_name clk_gate_feed_$feeds
          set feed_net [odb::dbNet_create $block $feed_name]
          $feed_net setSigType CLOCK
          add_clock_buffer $feed_name $tree_buffer $best $feed_net [expr {$gate_x / double($dbu)}] \
            [expr {$gate_y / double($dbu)}]
          set best $feed_net
          incr feeds
        }
        $head disconnect
        $head connect $best
        dict incr joined [$best getName]
        incr moved
        continue
      }
    }
    if {$offset < 0 && $round > 0} {
      set count [expr {round(-$offset / 24.0)}]
      dict set gate_heads $name [lindex [delay_branch [list $head] clk_gate_delay $delay_buffer $count] 0]
      incr delayed $count
    }
  }
  estimate_parasitics -placement
}
utl::info FLW 726 "$moved clock gate moves, $feeds of them behind a buffer of their own, $delayed delay buffers on gated branches."

# The gates' own tree is left without loads once they have moved.
set removed 0
for {set found 1} {$found} {} {
  set found 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|clk_gate_feed)} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
utl::info FLW 727 "$removed clock buffers left without loads removed."

detailed_placement
estimate_parasitics -placement
set branches [balance_branches $branches [latest_branch $branches]]

detailed_placement
estimate_parasitics -placement

# latency of every clock sink by group at each corner, the gated branches
# against the free flops and the worst clock pin slew
proc tree_summary {} {
  global block partition_insertion fast_insertion regions gate_region
  sta::worst_slack_cmd max
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master getName] eq "vre_raycore"} {
      set group partitions
    } elseif {[$master isBlock]} {
      set group "slice macros"
    } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
      set group registers
    } else {
      continue
    }
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        set insertion [expr {$corner eq "slow" ? $partition_insertion : $fast_insertion}]
        set time [expr {$time * 1e12 + ($group eq "partitions" ? $insertion : 0.0)}]
        dict lappend groups [list $clock $corner $group] [list $time [get_full_name $pin]]
      }
    }
  }
  set lines {}
  foreach clock {clk clk_lite} {
    foreach corner {slow fast} {
      set all {}
      foreach group {registers "slice macros" partitions} {
        if {![dict exists $groups [list $clock $corner $group]]} continue
        set entries [lsort -real -index 0 [dict get $groups [list $clock $corner $group]]]
        lappend all {*}$entries
        set mean [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 0 }]] / [llength $entries]}]
        lappend lines [format "%s %s %s: %d pins, min %.1f (%s) mean %.1f max %.1f ps (%s)" $clock $corner $group \
          [llength $entries] [lindex $entries 0 0] [lindex $entries 0 1] $mean [lindex $entries end 0] [lindex $entries end 1]]
      }
      set all [lsort -real -index 0 $all]
      lappend lines [format "%s %s: latency %.1f to %.1f ps, spread %.1f ps" $clock $corner \
        [lindex $all 0 0] [lindex $all end 0] [expr {[lindex $all end 0] - [lindex $all 0 0]}]]
    }
  }
  set free [dict map {region net_name} $regions { mean_latency [tree_flop_pins [$block findNet $net_name]] }]
  set offsets {}
  dict for {name region} $gate_region {
    set pins [tree_flop_pins [[[$block findInst $name] findITerm GCLK] getNet]]
    if {[llength $pins]} {
      lappend offsets [expr {[mean_latency $pins] - [dict get $free $region]}]
    }
  }
  lappend lines [format "gated branches %d, %+.1f to %+.1f ps from the free flops of their region (free flops %s ps)" \
    [llength $offsets] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
    [join [dict values [dict map {region latency} $free { format "$region %.1f" $latency }]] ", "]]
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "clock pin slew at most %.1f ps (%s)" $worst $worst_pin]
  set worst 0.0
  set worst_pin ""
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set pin [sta::find_pin [$inst getName]/CLK]
    } elseif {[string match clk_gate_delay_* [$inst getName]]} {
      set pin [sta::find_pin [$inst getName]/A]
    } else {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  lappend lines [format "clock gate and gate delay pin slew at most %.1f ps (%s)" $worst $worst_pin]
  return $lines
}
puts [join [tree_summary] "\n"]

# scan chains in clock-leaf order, ahead of the hold repair (scan_reorder.tcl)
scan_reorder_chains {8 9 10} 512 3.0

# setup and hold against the tree
set ::clock_tree_built 1
read_tree_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
set cells [llength [$block getInsts]]
repair_hold 10
set hold_buffers [expr {[llength [$block getInsts]] - $cells}]
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/cts.rpt w]
puts $report [join [tree_summary] "\n"]
puts $report [format "worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
puts $report "$hold_buffers hold buffers"
close $report
report_clock_skew -setup -digits 1 >> $::env(TOP_BUILD)/reports/cts.rpt
report_clock_skew -hold -digits 1 >> $::env(TOP_BUILD)/reports/cts.rpt
report_clock_latency >> $::env(TOP_BUILD)/reports/cts.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(TOP_BUILD)/reports/cts.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(TOP_BUILD)/reports/cts.rpt

write_db $::env(TOP_BUILD)/cts.odb
