source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
# The global route comes from a session of its own (eco_global_route.tcl), as
# in the route stages.
load_tree_stage $::env(TOP_BUILD)/${tag}_grt.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set reports $::env(TOP_BUILD)/reports
set summary [open $reports/$tag.rpt a]

# The first route converged in 8 iterations; one that has not converged in 24
# is stopped and reported.
set failed [catch {
  detailed_route -output_drc $reports/${tag}_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 24
} message]
if {$failed} {
  error "the ECO's detailed route failed: $message"
}
if {![design_is_routed]} {
  error "the ECO's detailed route left nets unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 764 "ECO routing left $violations violations, listed in $reports/${tag}_drc.rpt."
}
# The route is written before it is extracted, since extract_parasitics rewrites
# the wires that it reads: the databases of round 1 (f34d637) and round 2
# (797c8de), written after it, held 28,138 and 28,714 violations by the
# router's checker in a 20 x 15 um window of the hub where the router had
# reported none, and signoff's routing check found 38,189 on round 1's.
# instances named like their output nets (clock_leaves.tcl), ahead of the extraction
rename_net_named_instances
write_db $::env(TOP_BUILD)/${tag}_routed.odb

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

# What the new route leaves on setup goes to threshold swaps, which move no
# wire. They are written as a list, which eco_swaps.tcl applies to the routed
# database in a session without extraction.
set swapped {}
if {[worst_corner_slack max] < 0} {
  set swapped [swap_setup_paths 8]
  puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps" [llength $swapped] \
    [worst_corner_slack max] [worst_corner_slack min]]
}
set list [open $::env(TOP_BUILD)/${tag}_swaps.txt w]
foreach inst $swapped {
  puts $list [list [$inst getName] [[$inst getMaster] getName]]
}
close $list

close $summary
report_tns >> $reports/$tag.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/$tag.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/$tag.rpt
