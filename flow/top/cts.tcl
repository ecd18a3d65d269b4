source $::env(TOP_ROOT)/flow/top/corners.tcl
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

# A delay buffer goes between a branch's head pins and their net, and its
# input becomes the new head of the branch.
proc delay_branch {head name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [[lindex $head 0] getNet]
  set delayed [odb::dbNet_create $block $name]
  $delayed setSigType CLOCK
  lassign [pin_centre [lindex $head 0]] x y
  foreach iterm $head {
    $iterm disconnect
    $iterm connect $delayed
  }
  set buffer [add_clock_buffer $name $master $net $delayed $x $y]
  return [list [$buffer findITerm A]]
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

# clock pins of the top's own registers, macros aside
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
      lappend pins $pin
    }
  }
  return $pins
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
foreach iterm $partition_pins {
  $iterm connect $input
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
set branches [dict create partitions $partition_pins]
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
  dict set branches $region [list [$buffer findITerm A]]
  lappend tree_nets clk_$region
  utl::info FLW 719 "[llength $iterms] $region registers tapped from trunk buffer $tap."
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
set column_edges {}
foreach iterm $slice_pins {
  set box [[$iterm getInst] getBBox]
  lappend column_edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
}
set column_edges [lsort -real -unique $column_edges]
set gap_x [expr {([lindex $column_edges 1] + [lindex $column_edges 2]) / 2}]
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

# slice macros onto the nearest leaves
set clocked [dict create]
foreach iterm $register_pins {
  dict set clocked [[$iterm getInst] getName] 1
}
foreach iterm $slice_pins {
  lassign [pin_centre $iterm] x y
  set best ""
  set nearest inf
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tree_buffer || ![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set leaf 0
    foreach load [$net getITerms] {
      if {[dict exists $clocked [[$load getInst] getName]]} {
        set leaf 1
        break
      }
    }
    if {!$leaf} continue
    lassign [$inst getLocation] u v
    set distance [expr {abs($u / double($dbu) - $x) + abs($v / double($dbu) - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set best $net
    }
  }
  $iterm connect $best
  utl::info FLW 720 "[[$iterm getInst] getName] clocked from [$best getName], [format %.1f $nearest] um away."
}
estimate_parasitics -placement

# latency balance
# A partition's registers see the hub latency plus the insertion that its
# view gives. Each branch (partitions, strip tree, hub tree) is delayed at its
# head until it is within half a delay buffer (12 ps) of the branch that was
# latest at the start.
set partition_clocks [get_pins u_core*/clk]
set branch_pins [dict create]
foreach pin [register_clock_pins clk] {
  lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
  dict lappend branch_pins [expr {$x / double($dbu) < $array_west ? "strip" : "hub"}] $pin
}
set target ""
for {set round 0} {$round < 24} {incr round} {
  set latencies [dict create partitions [expr {[mean_latency $partition_clocks] + $partition_insertion}]]
  dict for {region pins} $branch_pins {
    dict set latencies $region [mean_latency $pins]
  }
  utl::info FLW 721 "clk branches (ps): [dict map {branch latency} $latencies {format %.1f $latency}]"
  if {$target eq ""} {
    set target [tcl::mathfunc::max {*}[dict values $latencies]]
  }
  set delayed 0
  dict for {branch latency} $latencies {
    if {$target - $latency >= 12.0} {
      dict set branches $branch [delay_branch [dict get $branches $branch] clk_${branch}_delay_$round $delay_buffer]
      incr delayed
    }
  }
  if {!$delayed} break
  estimate_parasitics -placement
}

# clk_lite
# The control registers exchange commands and status with clk registers, so
# the clk_lite tree is delayed at its root to the mean clk latency.
set lite_head {}
foreach iterm [[$block findNet $lite_tree_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend lite_head $iterm
  }
}
set lite_pins [register_clock_pins clk_lite]
set clock_pins [register_clock_pins clk]
for {set round 0} {$round < 24} {incr round} {
  set lite_latency [mean_latency $lite_pins]
  set register_latency [mean_latency $clock_pins]
  utl::info FLW 722 [format "clk_lite %.1f ps, clk registers %.1f ps" $lite_latency $register_latency]
  if {$register_latency - $lite_latency < 12.0} break
  set lite_head [delay_branch $lite_head clk_lite_delay_$round $delay_buffer]
  estimate_parasitics -placement
}

detailed_placement
estimate_parasitics -placement

# setup and hold against the tree
set ::clock_tree_built 1
read_tree_constraints
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/cts.rpt w]
puts $report [format "partitions %.1f ps (view insertion %.1f ps), clk registers %.1f ps, clk_lite registers %.1f ps" \
  [expr {[mean_latency [get_pins u_core*/clk]] + $partition_insertion}] $partition_insertion \
  [mean_latency [register_clock_pins clk]] [mean_latency [register_clock_pins clk_lite]]]
puts $report [format "worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_clock_skew >> $::env(TOP_BUILD)/reports/cts.rpt
report_clock_latency >> $::env(TOP_BUILD)/reports/cts.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(TOP_BUILD)/reports/cts.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(TOP_BUILD)/reports/cts.rpt

write_db $::env(TOP_BUILD)/cts.odb
