source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
load_tree_stage $::env(TOP_BUILD)/${tag}_place.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set reports $::env(TOP_BUILD)/reports
set summary [open $reports/$tag.rpt a]

# ECO stage, second half: the repaired top is routed again from a new global
# route, with the settings of the route stages (global_route.tcl,
# detail_route.tcl). The route of 4bfb975 kept every wire but those of the
# 1,240 nets that its repair changed, in a new session: the detailed router
# read those wires back with zero-length segments ("bp.y() >= ep.y()"), found
# 14,186 nets whose guides missed their pins and 1,089 broken nets, and
# crashed after 34 minutes (exit 139). A route of every net along new guides
# takes about as long as the first detailed route (1 h at 12 threads) and
# starts from nothing that the router has to read back.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 763 "$destroyed routed nets cleared for the ECO's route."

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_$tag.rpt -verbose
# The first route converged in 8 iterations; one that has not converged in 24
# is stopped and reported.
set failed [catch {
  detailed_route -output_drc $reports/${tag}_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 24
} message]
set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
if {$failed || ![design_is_routed]} {
  set reason [expr {$failed ? "failed ($message)" : "left nets unrouted"}]
  utl::warn FLW 752 "ECO routing $reason, so the routed design with only the threshold swaps goes on."
  puts $summary "ECO routing $reason; $tag.odb is the routed design with only the threshold swaps"
  close $summary
  file copy -force $::env(TOP_BUILD)/${tag}_swaps.odb $::env(TOP_BUILD)/$tag.odb
  exit
}
if {$violations} {
  utl::warn FLW 764 "ECO routing left $violations violations, listed in $reports/${tag}_drc.rpt."
}

set spef $::env(TOP_BUILD)/$tag.spef
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
puts $summary [format "after the ECO's route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations, %d routing violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations] $violations]

# What the new route leaves on setup goes to threshold swaps, which move no wire.
proc swap_what_is_left {summary} {
  if {[worst_corner_slack max] < 0} {
    set swapped [swap_setup_paths 8]
    puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps" [llength $swapped] \
      [worst_corner_slack max] [worst_corner_slack min]]
  }
}
swap_what_is_left $summary

# Fix-up, from round 2 on: what the new route leaves is repaired in this session
# and only the changed nets are routed again, by the same global and detailed
# router, which still hold the route. Rerouting the whole top moved slack by
# some 20 ps in round 1 (f34d637); a route in a new session that kept the other
# wires crashed (4bfb975). If this session stops, the make rule takes the
# route before the fix-up (${tag}_routed.odb) and says so in the report.
if {$round > 1} {
  write_db $::env(TOP_BUILD)/${tag}_routed.odb
  flush $summary
  global_route -start_incremental
  estimate_parasitics -placement
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  set before_cells [cell_masters]
  set before_nets [net_pins]
  repair_design -slew_margin 5 -cap_margin 5
  repair_timing -setup -setup_margin 3 -skip_buffer_removal -repair_tns 100 -skip_gate_cloning
  repair_hold 4 -skip_buffer_removal
  set changed [changed_cells $before_cells]
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  place_changed_cells $changed
  set rerouted [unroute_changed $changed $before_nets]
  puts $summary [format "fix-up: %d cells added or resized, %d nets to route again; setup %.1f ps, hold %.1f ps on estimates of the changed nets" \
    [llength $changed] $rerouted [worst_corner_slack max] [worst_corner_slack min]]
  flush $summary
  global_route -end_incremental -congestion_report_file $reports/congestion_${tag}_fixup.rpt
  set failed [catch {
    detailed_route -output_drc $reports/${tag}_fixup_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 24
  } message]
  if {$failed || ![design_is_routed]} {
    set reason [expr {$failed ? "failed ($message)" : "left nets unrouted"}]
    utl::warn FLW 765 "The fix-up's route $reason, so the route before it goes on."
    puts $summary "fix-up route $reason; $tag.odb is the route before the fix-up"
    close $summary
    file copy -force $::env(TOP_BUILD)/${tag}_routed.odb $::env(TOP_BUILD)/$tag.odb
    exit
  }
  set violations [detailed_route_num_drvs]
  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts $summary [format "after the fix-up's route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations, %d routing violations" \
    [worst_corner_slack max] [worst_corner_slack min] [electrical_violations] $violations]
  swap_what_is_left $summary
}
close $summary
report_tns >> $reports/$tag.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/$tag.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/$tag.rpt

write_db $::env(TOP_BUILD)/$tag.odb
