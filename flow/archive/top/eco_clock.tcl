source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl

# ECO round 3, on the routed database of round 2: clock nets, which the repairs
# of rounds 1 and 2 leave alone, then hold and setup on what the clock edits
# moved. Its placement is routed again like the other rounds'
# (eco_global_route.tcl, eco_route.tcl). Round 2's extraction is read, not
# made: extract_parasitics rewrites the wires that it reads (eco_route.tcl), and
# round 2's swaps changed no wire.
#
# A route of only the changed nets on round 2's wires stopped in its third pass
# with DRT-1231 at an untouched cell's input (u_propagate/u_reduce/_4280_/A),
# under which three of the new BUFx4 stages had been legalized. The net was
# routed and not cleared, and the router had ripped it up around a violation.
load_tree_stage $::env(TOP_BUILD)/eco2.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports
set spef $::env(TOP_BUILD)/eco2.spef
proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [open $reports/eco3.rpt w]
puts $summary [format "round 2, extracted: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]

# clock nets over their slew limits
# Flop clock pins are held to the specification's clock pin slew (60 ps at TT).
# Signoff read 90.6 ps at TT where the flow reads 97.3 ps at SS on round 2, so
# 55 ps at SS leaves room for the routing of the new nets. Other clock pins
# (clock gates, tree buffers, macros) are held to 150 ps, half of the kit's
# limit. On round 2 the strip's gate tree drove
# 22 gates over 180 um of height from one BUFx12f (487 ps at SS), and a branch
# of clock gate 0's tree ran 110 um from its buffer (279 ps).
proc slow_clock_nets {register_limit net_limit} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq ""} continue
      set flop [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]
      set limit [expr {$flop ? $register_limit : $net_limit}]
      if {[get_property $pin slew_max] > $limit} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

# Loads are grouped around the load farthest from the driver that is still
# free, within the radius. The group around the driver stays on the net. Each
# other group gets a BUFx12f at its centre, fed through repeaters every 60 um
# from the nearest point already on the net's tree.
proc cluster_loads {iterms driver_x driver_y radius} {
  set free {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend free [list $iterm [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
  set clusters {}
  while {[llength $free]} {
    set seed ""
    set farthest -1
    foreach load $free {
      lassign $load iterm x y
      set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
      if {$distance > $farthest} {
        set farthest $distance
        set seed $load
      }
    }
    lassign $seed seed_iterm seed_x seed_y
    if {$farthest <= $radius} {
      set seed_x $driver_x
      set seed_y $driver_y
    }
    set members {}
    set rest {}
    foreach load $free {
      lassign $load iterm x y
      if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
        lappend members $load
      } else {
        lappend rest $load
      }
    }
    lappend clusters $members
    set free $rest
  }
  return $clusters
}

proc next_repeater_name {} {
  set block [ord::get_db_block]
  while {[$block findInst clk_repeater_$::repeater_index] ne "NULL" ||
         [$block findNet clk_repeat_$::repeater_index] ne "NULL"} {
    incr ::repeater_index
  }
  return $::repeater_index
}

proc add_repeater {input x y} {
  set block [ord::get_db_block]
  set index [next_repeater_name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] clk_repeater_$index]
  $buffer setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
  $buffer setPlacementStatus PLACED
  set output [odb::dbNet_create $block clk_repeat_$index]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  return $output
}

proc buffer_clock_net {net radius spacing} {
  lassign [[$net getFirstOutput] getAvgXY] found driver_x driver_y
  set driver_x [expr {$driver_x / 1000.0}]
  set driver_y [expr {$driver_y / 1000.0}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set taps [list [list $net $driver_x $driver_y]]
  set far {}
  foreach cluster [cluster_loads $loads $driver_x $driver_y $radius] {
    set x 0.0
    set y 0.0
    foreach load $cluster {
      set x [expr {$x + [lindex $load 1] / [llength $cluster]}]
      set y [expr {$y + [lindex $load 2] / [llength $cluster]}]
    }
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    if {$distance > $radius} {
      lappend far [list $distance $x $y $cluster]
    }
  }
  set buffers 0
  set moved {}
  foreach group [lsort -real -index 0 $far] {
    lassign $group distance x y cluster
    set best ""
    set best_distance inf
    foreach tap $taps {
      lassign $tap tap_net tap_x tap_y
      set to_tap [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
      if {$to_tap < $best_distance} {
        set best $tap
        set best_distance $to_tap
      }
    }
    lassign $best input tap_x tap_y
    foreach stop [trunk_stops_between $tap_x $tap_y $x $y $spacing] {
      set input [add_repeater $input {*}$stop]
      lappend taps [list $input {*}$stop]
      incr buffers
    }
    set head [add_repeater $input $x $y]
    incr buffers
    set iterms [lmap load $cluster {lindex $load 0}]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $head
    }
    lappend ::load_groups [list [$net getName] [$head getName] $iterms]
    lappend moved {*}$iterms
  }
  set near {}
  foreach iterm $loads {
    if {$iterm ni $moved} {
      lappend near $iterm
    }
  }
  if {[llength $near]} {
    lappend ::load_groups [list [$net getName] [$net getName] $near]
  }
  return $buffers
}

proc pin_arrival {iterm} {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [sta::find_pin $name]
  if {$pin eq ""} {
    error "no timing pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

# A load that drives the clock on (a gate or a buffer) is measured at its
# output, since the slew at its input sets its own delay.
proc net_delays {net_name iterms} {
  set driver [pin_arrival [[[ord::get_db_block] findNet $net_name] getFirstOutput]]
  set delays {}
  foreach iterm $iterms {
    set measured $iterm
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        set measured $output
      }
    }
    lappend delays [expr {[pin_arrival $measured] - $driver}]
  }
  return $delays
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# The repeaters take out wire delay that the tree stage balanced around: on
# round 2 the gates behind the strip's gate tree became up to 170 ps earlier,
# and 3,500 flops with them, from 522 to 649 ps at SS to 444 to 639 ps. Each
# group of loads that now arrives more than LEAD ps earlier, counted from its
# net's original driver, gets BUFx4 stages between its buffer and its loads
# until it arrives within a stage of that, a little earlier than before.
# Measured at the loads' inputs, the stages left the flops behind the beat gate
# 81 ps early, since a sharper clock at a gate's input also shortens the gate.
proc restore_net_delays {lead step} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set added 0
  set worst 0.0
  foreach group $::load_groups {
    lassign $group original driving iterms
    set before [mean [lmap iterm $iterms {dict get $::old_delays $original $iterm}]]
    set now [mean [net_delays $original $iterms]]
    set early [expr {$before - $now - $lead}]
    set worst [expr {max($worst, $early)}]
    set count [expr {int($early / $step + 0.5)}]
    if {$count < 1} continue
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set x [expr {$x + $pin_x / [llength $iterms]}]
      set y [expr {$y + $pin_y / [llength $iterms]}]
    }
    set input [$block findNet $driving]
    for {set stage 0} {$stage < $count} {incr stage} {
      set index [next_repeater_name]
      set buffer [odb::dbInst_create $block $master clk_repeater_$index]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      set output [odb::dbNet_create $block clk_repeat_$index]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $output
      set input $output
      incr added
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $input
    }
  }
  set ::load_groups [lmap group $::load_groups {
    lassign $group original driving iterms
    list $original [[[lindex $iterms 0] getNet] getName] $iterms
  }]
  return [list $added $worst]
}

# stops every SPACING um on the path down, then across, short of the end
proc trunk_stops_between {x0 y0 x1 y1 spacing} {
  set stops {}
  set down [expr {abs($y1 - $y0)}]
  set length [expr {$down + abs($x1 - $x0)}]
  for {set at $spacing} {$at < $length - 0.5 * $spacing} {set at [expr {$at + $spacing}]} {
    if {$at <= $down} {
      lappend stops [list $x0 [expr {$y0 + ($y1 > $y0 ? $at : -$at)}]]
    } else {
      set across [expr {$at - $down}]
      lappend stops [list [expr {$x0 + ($x1 > $x0 ? $across : -$across)}] $y1]
    }
  }
  return $stops
}

# A net that hands loads on keeps, in round 2's extraction, its wire to them,
# which is routed away here: such nets are left out of the SPEF that is read
# after the edits, so that they are estimated like the new nets.
proc write_spef_without {source target names} {
  set dropped [dict create]
  foreach name $names {
    dict set dropped $name 1
  }
  set input [open $source]
  set output [open $target w]
  set indices [dict create]
  set in_map 0
  set skipping 0
  while {[gets $input line] >= 0} {
    if {$skipping} {
      if {[string match {\*END*} $line]} {
        set skipping 0
      }
      continue
    }
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {$line eq "*PORTS"} {
      set in_map 0
    } elseif {$in_map} {
      if {[regexp {^(\*[0-9]+) (.*)$} $line -> index name] &&
          [dict exists $dropped [string map {\\ {}} $name]]} {
        dict set indices $index 1
      }
    } elseif {[string match {\*D_NET *} $line] && [dict exists $indices [lindex $line 1]]} {
      set skipping 1
      continue
    }
    puts $output $line
  }
  close $input
  close $output
  return [dict size $indices]
}

proc rewired_nets {before} {
  set names {}
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

set before_cells [cell_masters]
set before_pins [net_pins]

proc read_estimates {spef kept_spef before_pins} {
  set rewired [rewired_nets $before_pins]
  set left_out [write_spef_without $spef $kept_spef $rewired]
  utl::info FLW 772 "[llength $rewired] rewired nets, $left_out of them left out of the extraction read."
  estimate_parasitics -placement
  read_extracted $kept_spef
}

# two passes, the second on the estimates of the first's new nets
set ::repeater_index 0
set ::load_groups {}
set ::old_delays [dict create]
set kept_spef $::env(TOP_BUILD)/eco3_kept.spef
foreach pass {1 2} {
  set nets [slow_clock_nets 55.0 150.0]
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads delay [net_delays [$net getName] $loads] {
      dict set ::old_delays [$net getName] $iterm $delay
    }
  }
  set added 0
  foreach net $nets {
    incr added [buffer_clock_net $net 20.0 60.0]
  }
  utl::info FLW 770 "clock pass $pass: [llength $nets] nets over their slew limits, $added buffers added."
  read_estimates $spef $kept_spef $before_pins
  puts $summary [format "clock pass %d: %d nets buffered with %d cells; setup %.1f ps, hold %.1f ps" $pass \
    [llength $nets] $added [worst_corner_slack max] [worst_corner_slack min]]
  if {!$added} break
}

# net delays restored, in up to three steps on new estimates
foreach step {1 2 3} {
  lassign [restore_net_delays 10.0 20.0] added worst
  utl::info FLW 773 [format "delay step %d: %d BUFx4 added, load groups up to %.1f ps early" $step $added $worst]
  if {!$added} break
  read_estimates $spef $kept_spef $before_pins
  puts $summary [format "delay step %d: %d BUFx4 added where groups were up to %.1f ps early; setup %.1f ps, hold %.1f ps" \
    $step $added $worst [worst_corner_slack max] [worst_corner_slack min]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators

# The new route of the whole top moved round 2's hold from +8.1 to -1.3 ps, so
# hold keeps round 2's margin. Setup that the route loses goes to the route
# half's threshold swaps.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100 -skip_gate_cloning
repair_hold 12 -skip_buffer_removal
set changed [changed_cells $before_cells]
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells $changed
check_placement -verbose
puts $summary [format "repair: %d cells added or resized; setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations on estimates of the changed nets" \
  [llength $changed] [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]

close $summary
write_db $::env(TOP_BUILD)/eco3_place.odb
