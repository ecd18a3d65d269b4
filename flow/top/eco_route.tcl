source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
source $::env(TOP_ROOT)/flow/top/eco_grt.tcl
# Round 1 routes globally in this session; later rounds start from their own
# global-route session (eco_global_route.tcl), as the route stages do.
load_tree_stage $::env(TOP_BUILD)/[expr {$round == 1 ? "${tag}_place.odb" : "${tag}_grt.odb"}]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set reports $::env(TOP_BUILD)/reports
set summary [open $reports/$tag.rpt a]

if {$round == 1} {
  route_globally_anew $reports $tag
}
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

close $summary
report_tns >> $reports/$tag.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/$tag.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/$tag.rpt

write_db $::env(TOP_BUILD)/$tag.odb
