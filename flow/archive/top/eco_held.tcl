source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/common/def_wires.tcl
source $::env(TOP_ROOT)/flow/common/held_eco.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
set build $::env(TOP_BUILD)
load_tree_stage $build/eco_input.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports
set macros [list fakeram7_256x256 $::env(RAYCORE_LEF)]

proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $build/route.spef
report_corner_slack
# the fanout count crashed (CheckFanouts::check) unless a check report came first
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [open $reports/eco.rpt w]
puts $summary [format "extracted route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]

# threshold swaps
# Swaps change no wire, so they come first, and ahead of the incremental global
# route, which would take each swapped cell's nets as changed. The SLVT share
# of the standard cells stays at most 25%: SLVT cells with ample slack go back
# to LVT first, to make room for the swaps on failing paths.
set share_limit 25.0
if {[worst_corner_slack max] < 0} {
  lassign [slvt_share] share fast cells
  set budget [expr {int($cells * $share_limit / 100.0) - $fast - 10}]
  if {$budget < 1000} {
    recover_slvt 60.0 [expr {1000 - $budget}]
    lassign [slvt_share] share fast cells
    set budget [expr {int($cells * $share_limit / 100.0) - $fast - 10}]
  }
  set swapped [swap_setup_paths 8 $budget]
  lassign [slvt_share] share fast cells
  puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps, SLVT %.2f%%" [llength $swapped] \
    [worst_corner_slack max] [worst_corner_slack min] $share]
}

# repairs of hold, slew and load
# The resizer needs an estimate of each net that it changes, so placement
# estimates are made first and the extraction read over them.
set before_cells [cell_masters]
set before_nets [net_pins]
set routed_before [routed_net_names]
global_route -start_incremental
estimate_parasitics -placement
read_extracted $build/route.spef
if {[electrical_violations]} {
  repair_design
}
if {[worst_corner_slack min] < 4.0} {
  repair_hold 4 -skip_buffer_removal
}

# hold misses that the repair leaves
# repair_timing leaves an endpoint where it expects a buffer to cost setup
# (RSZ-0064). Each endpoint still under 0 ps of hold with over 40 ps of setup
# slack gets a delay cell in front of its pin.
set block [ord::get_db_block]
set delayed 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set pin [get_property $path endpoint]
  if {[$pin is_top_level_port] || [get_property $pin slack_max] < 40.0} continue
  set inst [sta::sta_to_db_inst [$pin instance]]
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name eco_hold_$delayed -net_name eco_hold_net_$delayed
  incr delayed
}
utl::info FLW 778 "$delayed delay cells at hold endpoints that the repair left."
if {$delayed} {
  puts $summary [format "%d delay cells at hold endpoints that the repair left: hold %.1f ps" $delayed [worst_corner_slack min]]
}
set changed [changed_cells $before_cells]
puts $summary [format "repair: %d cells added or resized; setup %.1f ps, hold %.1f ps on estimates of the changed nets" \
  [llength $changed] [worst_corner_slack max] [worst_corner_slack min]]

# repair buffers off the partitions
# A buffer on a partition's pin net can be put over the partition, beyond the
# legalizer's reach: each changed cell whose centre lies over one is moved just
# outside its nearest edge first.
set block [ord::get_db_block]
set margin [expr {[$block getDbUnitsPerMicron] / 2}]
foreach partition [$block getInsts] {
  if {![[$partition getMaster] isBlock]} continue
  set area [$partition getBBox]
  foreach inst $changed {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x <= [$area xMin] || $x >= [$area xMax] || $y <= [$area yMin] || $y >= [$area yMax]} continue
    set offsets [list [expr {$x - [$area xMin]}] [expr {[$area xMax] - $x}] [expr {$y - [$area yMin]}] [expr {[$area yMax] - $y}]]
    set side [lsearch $offsets [tcl::mathfunc::min {*}$offsets]]
    lassign [$inst getLocation] new_x new_y
    switch $side {
      0 { set new_x [expr {[$area xMin] - [$box getDX] - $margin}] }
      1 { set new_x [expr {[$area xMax] + $margin}] }
      2 { set new_y [expr {[$area yMin] - [$box getDY] - $margin}] }
      3 { set new_y [expr {[$area yMax] + $margin}] }
    }
    $inst setLocation $new_x $new_y
  }
}

# Each changed cell keeps a site clear on either side, so that it takes no
# access point of a neighbour's pin.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells $changed
check_placement -verbose
set unrouted [unroute_changed $changed $before_nets]

# The route stage stops after a fixed number of iterations, so any violation
# that it leaves is routed again here with the repaired nets.
set marked 0
if {[file exists $reports/route_drc.rpt]} {
  set fh [open $reports/route_drc.rpt]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $fh]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      odb::dbWire_destroy [$net getWire]
      incr marked
    }
  }
  close $fh
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set route [nets_to_route $routed_before]
puts $summary "[llength $route] nets to route again: $unrouted of the repair, $marked named by the route's violations"
utl::info FLW 777 "[llength $route] nets to route again: $unrouted of the repair, $marked named by the route's violations."

if {[llength $route] && ![route_held_nets $build $route $macros {M2-M7 M4-M7}]} {
  error "the held route of the ECO failed"
}
global_connect
check_supplies

# instances named like their output nets, ahead of the extraction
rename_net_named_instances
write_db $build/eco_routed.odb

# What the new wires leave on setup goes to threshold swaps once more, which
# eco_swaps.tcl applies in a session without extraction, since the extraction
# rewrites the wires that it reads.
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.spef
read_extracted $build/eco.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $summary [format "after the ECO's route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]
set swapped {}
if {[worst_corner_slack max] < 0 && [worst_corner_slack min] >= 0} {
  lassign [slvt_share] share fast cells
  set swapped [swap_setup_paths 8 [expr {int($cells * $share_limit / 100.0) - $fast}]]
  lassign [slvt_share] share fast cells
  puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps, SLVT %.2f%%" [llength $swapped] \
    [worst_corner_slack max] [worst_corner_slack min] $share]
}
set list [open $build/eco_swaps.txt w]
foreach inst $swapped {
  puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list
close $summary
report_tns >> $reports/eco.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/eco.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/eco.rpt
