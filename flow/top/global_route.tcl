source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/cts.odb
set_dont_use $::env(TOP_DONT_USE)

# Partitions hold M1 to M6 under their abstracts, so the top crosses them on
# M7 only and keeps its lower layers for the strip, the channels and the hub.
set_routing_layers -signal M2-M7 -clock M4-M7
# The channels have only M2, M4 and M6 for the east-west buses, and the
# platform's 0.25 left 7,600 overflows at the channel's west mouth, so 10% is
# reserved.
set_global_routing_layer_adjustment M2-M7 0.10
file mkdir $::env(TOP_BUILD)/reports

# Without pin access points the router's overflow iterations stalled at the
# 16th, with them it converged in 12.
pin_access
global_route -congestion_iterations 50 -congestion_report_file $::env(TOP_BUILD)/reports/congestion.rpt -verbose

# repair on global-route parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_repair_design.rpt

# Setup is repaired after the tree and again on the extracted layout in the
# ECO stage. On global-route parasitics each buffer reroutes its nets, so a
# setup repair of 344 endpoints made no pass in 14 min and a hold repair of
# 287 was unfinished after 20. Hold buffers are therefore sized on placement
# parasitics and routed once at the end.
estimate_parasitics -placement
global_route -start_incremental
repair_timing -hold -hold_margin 5
detailed_placement -max_displacement {100 100}
global_route -end_incremental -congestion_report_file $::env(TOP_BUILD)/reports/congestion_repair_timing.rpt
check_placement -verbose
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
