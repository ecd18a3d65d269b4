source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
set build $::env(TOP_BUILD)
load_tree_stage $build/eco_grt.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $build/reports

# The route stage converged in 8 iterations. A route that has not converged
# in 16 is stopped, and what it leaves goes to the sign-off's routing check.
file delete {*}[glob -nocomplain $reports/eco_drc.rpt*]
set failed [catch {
  detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 16
} message]
if {$failed} {
  error "the ECO's detailed route failed: $message"
}
if {![design_is_routed]} {
  error "the ECO's detailed route left nets unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 764 "The ECO's detailed route left $violations violations, listed in $reports/eco_drc.rpt."
}

# instances named like their output nets, ahead of the extraction
rename_net_named_instances
write_db $build/eco_routed.odb

# What the new wires leave on setup goes to threshold swaps, which eco_swaps.tcl
# applies in a session without extraction, since the extraction rewrites the
# wires that it reads.
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/eco.spef
read_spef -corner slow $build/eco.spef
read_spef -corner fast $build/eco.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [open $reports/eco.rpt a]
puts $summary [format "after the ECO's route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations, %d routing violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations] $violations]

set share_limit 25.0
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
