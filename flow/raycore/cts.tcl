source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 8
read_kit_corners {SS FF} {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/repair.odb
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# latest arrival of the clock at a pin over the loaded corners, in ps
proc slow_arrival {pin} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set values [dict values [lindex [dict values $times] 0]]
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathfunc::max {*}$values] * 1e12}]
}

proc db_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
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

proc mean_slow_latency {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [slow_arrival $pin]
    if {$arrival eq ""} continue
    set sum [expr {$sum + $arrival}]
    incr count
  }
  return [expr {$sum / max(1, $count)}]
}

# mean of each gated branch against the free flops
proc report_gate_branches {gates nets root_net} {
  set free [mean_slow_latency [tree_flop_pins $root_net]]
  set offsets {}
  foreach gate $gates net $nets {
    set pins [tree_flop_pins $net]
    if {[llength $pins]} {
      lappend offsets [expr {[mean_slow_latency $pins] - $free}]
    }
  }
  puts [format "gated branches %d, free flops %.1f ps at SS, gated means %+.1f to %+.1f ps from it" \
    [llength $offsets] $free [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# worst slew at the clock pins of registers and gates
proc report_clock_pin_slew {} {
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts [format "clock pin slew at most %.1f ps (%s)" $worst $worst_pin]
}

proc distance_um {inst location} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  lassign $location u v
  return [expr {(abs($x - $u) + abs($y - $v)) / double($dbu)}]
}

# the builder would put the macros on a tree of their own, clocked about 150 ps ahead of the flops
set macro_clocks [detach_macro_clocks]

# register tree below the corner root buffer
set block [ord::get_db_block]
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
foreach entry $macro_clocks {
  if {[lindex $entry 2] ne [$root_net getName]} {
    utl::error FLW 742 "[lindex $entry 0] is clocked from [lindex $entry 2], which the macro leaves would not keep."
  }
}
# a net named like its driver makes the SPEF node names ambiguous (STA-1652)
$root_net rename clk_trunk
set root_location [$root_buffer getLocation]

# clock gates
# Each gate is a sink of the register tree and the root of a tree of its own. Its output nets are renamed,
# because the builder looks up -clk_nets by name and the hierarchical names carry brackets.
set gates {}
set gated_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  $net rename clk_gated_[llength $gates]
  $net setSigType CLOCK
  lappend gates $inst
  lappend gated_nets $net
}

# A gate that clocks only an SRAM goes beside the SRAM's clock pin behind a clock buffer, so that the tree
# reaches the gate and the pin sees a strong driver: placed with the enable logic, such a gate drove 290 ps of
# slew into the pin, and beside it still 288 ps, since the x1 gate is too weak for the pin.
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set moved_gates 0
foreach gate $gates net $gated_nets {
  set loads [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} continue
  set pin [lindex $loads 0]
  lassign [$pin getAvgXY] found pin_x pin_y
  set macro [$pin getInst]
  set master [$gate getMaster]
  set buffer_x [expr {$pin_x - [$macro_buffer getWidth] - 1000}]
  set gate_x [expr {$buffer_x - [$master getWidth]}]
  if {[$macro getOrient] eq "MY"} {
    set buffer_x [expr {$pin_x + 1000}]
    set gate_x [expr {$buffer_x + [$macro_buffer getWidth]}]
  }
  set y [expr {$pin_y - [$master getHeight] / 2}]
  $gate setLocation $gate_x $y
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_gate_macro_$moved_gates]
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_gate_macro_$moved_gates]
  $output setSigType CLOCK
  $pin disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $pin connect $output
  incr moved_gates
}
detailed_placement
utl::info FLW 743 "$moved_gates clock gates placed beside the SRAM clock pins they drive, each behind a clock buffer."

# placement of each gate against the centroid of its flops
set dbu [$block getDbUnitsPerMicron]
set gated_flops 0
set farthest 0.0
foreach gate $gates net $gated_nets {
  set sum_x 0.0
  set sum_y 0.0
  set flops [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {![llength $flops]} continue
  incr gated_flops [llength $flops]
  set centre [list [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
  set farthest [expr {max($farthest, [distance_um $gate $centre])}]
}
utl::info FLW 740 [format "%d clock gates drive %d flops, each gate at most %.1f um from the centroid of its flops." \
  [llength $gates] $gated_flops $farthest]

# one buffer type keeps the branches matched at both corners. The x12f drives the longest M5 span for its delay,
# and in SLVT it keeps the insertion low for a few hundred cells of the Vt budget.
# The builder balances the gated branches against the free ones only when it traces the whole clock from its
# port, so the corner buffer gives way to the builder's root; listed as separate nets, the gated branches came
# 35 to 102 ps behind the free flops.
set clock_port_net [$block findNet clk]
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $clock_port_net
  }
}
odb::dbInst_destroy $root_buffer
odb::dbNet_destroy $root_net
clock_tree_synthesis \
  -buf_list BUFx12f_ASAP7_75t_SL \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

# the builder puts its root buffer in the middle of the tree. It goes beside the pin, so that the top drives
# one buffer, and the trunk to the middle gets repeaters.
set root_buffer [[lindex [$clock_port_net getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
$root_net rename clk_trunk
$root_buffer setLocation {*}$root_location
attach_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_SL
estimate_parasitics -placement
repair_clock_nets

# gated branches
# The builder balances each listed net on its own, so a gated flop sees the gate and its tree on top of a
# full register leaf. Each gate moves up the register tree to the net whose driver is early by that
# excess, within 60 um, and a delay buffer takes up what remains beyond 12 ps.
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
estimate_parasitics -placement
set free_latency [mean_slow_latency [tree_flop_pins $root_net]]
set taps {}
foreach net [clock_tree_nets $root_net] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [string match clkbuf_macro* [[$driver getInst] getName]]} continue
  set arrival [slow_arrival [db_pin $driver]]
  if {$arrival eq ""} continue
  lappend taps [list $net $arrival [[$driver getInst] getLocation]]
}
set moved 0
foreach gate $gates net $gated_nets {
  set clock_pin [$gate findITerm CLK]
  set pins [tree_flop_pins $net]
  if {![llength $pins]} continue
  set excess [expr {[mean_slow_latency $pins] - $free_latency}]
  if {$excess < 12.0} continue
  set arrival [slow_arrival [db_pin $clock_pin]]
  if {$arrival eq ""} continue
  set wanted [expr {$arrival - $excess}]
  set best ""
  foreach tap $taps {
    lassign $tap tap_net arrival location
    set distance [distance_um $gate $location]
    if {$distance > 60.0 || $arrival > $wanted + 6.0} continue
    set score [expr {$wanted - $arrival + 0.25 * $distance}]
    if {$best eq "" || $score < $best_score} {
      set best $tap_net
      set best_score $score
    }
  }
  if {$best eq "" || $best eq [$clock_pin getNet]} continue
  $clock_pin disconnect
  $clock_pin connect $best
  incr moved
}
estimate_parasitics -placement

set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
set delayed 0
foreach gate $gates net $gated_nets {
  set clock_pin [$gate findITerm CLK]
  set pins [tree_flop_pins $net]
  if {![llength $pins]} continue
  set excess [expr {[mean_slow_latency $pins] - $free_latency}]
  if {$excess > -12.0} continue
  set name clk_gate_delay_$delayed
  set buffer [odb::dbInst_create $block $delay_master $name]
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set input [$clock_pin getNet]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $clock_pin disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $clock_pin connect $output
  incr delayed
}
utl::info FLW 741 "$moved clock gates moved up the register tree, $delayed given a delay buffer."

# port budgets from the built tree
read_sdc_strict constraints/vre_raycore.func.sdc
estimate_parasitics -placement
report_insertion clk
report_gate_branches $gates $gated_nets $root_net
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_corner_slack

# post-tree repair
repair_timing -setup -setup_margin 10 -repair_tns 100
# 6 ps above the constraints is kept for the flat timing across both levels, where block hold reads worse
repair_timing -hold -hold_margin 6

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_corner_slack
report_insertion clk
report_gate_branches $gates $gated_nets $root_net
report_clock_pin_slew
report_design_area
report_vt_share

check_supplies
check_constrained
write_db $build/cts.odb
