source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
load_tree_stage $::env(TOP_BUILD)/cts.odb
set_dont_use $::env(TOP_DONT_USE)

# inverter pairs into the hub
# The top is synthesized with its hierarchy kept, so the inverter that ends the
# annotation unit's brick-bus output and the one that starts a hub leg input
# (the leg registers hold the inverse of their bit) stand in series on each bit,
# in the channel beside the hub. A hub inverter whose input is driven by an
# inverter with no other load is taken out with that inverter, and its loads
# join the first inverter's input net. This is done after the tree stage, so
# that the placer does not fill the rows that the pairs leave with other logic,
# and ahead of this stage's repairs, which see the new nets.
proc remove_hub_inverter_pairs {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match u_hub/* [$inst getName]] || ![string match INV* [[$inst getMaster] getName]]} continue
    set middle [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$middle eq "NULL" || $output eq "NULL"} continue
    if {[llength [$middle getITerms]] != 2 || [llength [$middle getBTerms]] || [llength [$output getBTerms]]} continue
    set driver [$middle getFirstOutput]
    if {$driver eq "NULL" || ![string match INV* [[[$driver getInst] getMaster] getName]]} continue
    set first [$driver getInst]
    set source [[$first findITerm A] getNet]
    if {$source eq "NULL"} continue
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $source
    }
    odb::dbInst_destroy $inst
    odb::dbInst_destroy $first
    odb::dbNet_destroy $middle
    odb::dbNet_destroy $output
    incr removed
  }
  utl::info FLW 779 "$removed inverter pairs into the hub removed."
}
remove_hub_inverter_pairs

# Partitions hold M1 to M6 under their abstracts, so the top crosses them on
# M7 only and keeps its lower layers for the strip, the channels and the hub.
set_routing_layers -signal M2-M7 -clock M4-M7
# The channels have only M2, M4 and M6 for the east-west buses. The platform's
# 0.25 left 7,600 overflows at the channel's west mouth (f7adc7b). With the
# hub's four brick-bus leg registers a bit (c88ff50), 531 nets cross the hub's
# meridian inside the 12 um channel, and the 0.10 that routed f7adc7b (a
# reduction of 14.9% on M2) made the router reach zero overflow only by
# detouring them around the partitions: 34 extra iterations, 992 mm of route
# and -4.7 ns of setup on global-route parasitics (78c6ed9 with the repairs of
# this stage moved ahead of it). With no reduction, it converged in 12
# iterations at 882 mm and -43.2 ps on the same database. Congestion is left
# to the detailed router, which sees the real pin access.
set_global_routing_layer_adjustment M2-M7 0.0
file mkdir $::env(TOP_BUILD)/reports

# gate clones
# The tree stage's setup repair can clone a clock gate after the trees are
# built: at 688b4e9 it split u_annotate/u_beat_gate, whose clone drove 38
# registers in the channel east of the hub with no tree, at 607 ps of clock
# slew. Hung on the nearest leaf of the original gate's tree instead, they were
# clocked 450 ps late. Each clone's net gets a tree of its own here, built as
# the tree stage builds the gates' trees, and the repairs from here on clone
# no gate. Dummy loads are left out, since placing one here crashed the builder
# (placeDummyCell).
set clone_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match clone_* [$inst getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    $net setSigType CLOCK
    lappend clone_nets [$net getName]
  }
}
if {[llength $clone_nets]} {
  clock_tree_synthesis -clk_nets $clone_nets -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load
  detailed_placement -max_displacement {100 100}
  utl::info FLW 743 "[llength $clone_nets] clock gate clones given trees of their own: $clone_nets"
}

# useful skew: delay_capture_clocks in clock_leaves.tcl
set ::skew_chain 0
# clock leaves over 50 ps of clock pin slew, before the skew and timing repairs
estimate_parasitics -placement
split_slow_clock_leaves 50.0 20.0
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
utl::info FLW 741 [format "before useful skew: setup %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
# A second round takes the endpoints that the first left failing: on the
# tree stage's database of 688b4e9 one round took setup from -69.1 to -12.4 ps
# with 30 buffers on 31 registers.
foreach round {1 2} {
  delay_capture_clocks
  detailed_placement -max_displacement {100 100}
  estimate_parasitics -placement
}
utl::info FLW 742 [format "after useful skew: setup %.1f ps, total %.1f ps, hold %.1f ps" [sta::worst_slack -max] \
  [sta::total_negative_slack -max] [sta::worst_slack -min]]
repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning

# repair buffers off the partitions
# repair_design puts a buffer on a long net at its Steiner point, which over a
# partition can lie beyond the legalizer's reach from every row. Each cell
# whose centre lies over a partition is moved just outside the nearest edge of
# that partition before legalization.
proc pull_off_partitions {} {
  set block [ord::get_db_block]
  set margin [expr {[$block getDbUnitsPerMicron] / 2}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
      set width [$master getWidth]
      set height [$master getHeight]
      set left [expr {$x - $x0}]
      set right [expr {$x1 - $x}]
      set down [expr {$y - $y0}]
      set up [expr {$y1 - $y}]
      set nearest [expr {min($left, $right, $down, $up)}]
      lassign [$inst getLocation] new_x new_y
      if {$nearest == $left} {
        set new_x [expr {$x0 - $width - $margin}]
      } elseif {$nearest == $right} {
        set new_x [expr {$x1 + $margin}]
      } elseif {$nearest == $down} {
        set new_y [expr {$y0 - $height - $margin}]
      } else {
        set new_y [expr {$y1 + $margin}]
      }
      $inst setLocation $new_x $new_y
      incr moved
      break
    }
  }
  utl::info FLW 745 "$moved cells moved off the partitions before legalization."
}

# Slew, load and hold are repaired on placement parasitics, ahead of a single
# global route. With global-route parasitics, repair_design legalizes its own
# buffers as it goes: after the west channel's blockage was moved to the
# partitions' pins (78c6ed9) it put 11 wire buffers over the west partitions,
# beyond the legalizer's reach, and stopped (DPL-0036) before they could be
# moved. On global-route parasitics each buffer also reroutes its nets, so a
# hold repair of 287 endpoints there was unfinished after 20 min. What detours
# add to slew and load is repaired in the ECO stage on the extracted layout.
estimate_parasitics -placement
repair_design
repair_hold 5
pull_off_partitions
detailed_placement -max_displacement {100 100}
check_placement -verbose

# Without pin access points the router's overflow iterations stalled at the
# 16th, with them it converged in 12.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt -verbose
estimate_parasitics -global_routing

set report [open $::env(TOP_BUILD)/reports/global_route.rpt w]
puts $report [format "worst setup slack %.1f ps, total %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
puts $report [format "worst hold slack %.1f ps, total %.1f ps" [sta::worst_slack -min] [sta::total_negative_slack -min]]
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $::env(TOP_BUILD)/reports/global_route.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(TOP_BUILD)/reports/global_route.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TOP_BUILD)/reports/global_route.rpt
report_design_area >> $::env(TOP_BUILD)/reports/global_route.rpt

write_db $::env(TOP_BUILD)/global_route.odb
