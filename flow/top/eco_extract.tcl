source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
load_tree_stage $::env(TOP_BUILD)/route.odb
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# instances named like their output nets
rename_net_named_instances
write_db $::env(TOP_BUILD)/eco_input.odb

# extract_parasitics rewrites the wires that it reads, so the ECO starts from
# the database written ahead of it
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $::env(TOP_BUILD)/route.spef
read_spef -corner slow $::env(TOP_BUILD)/route.spef
read_spef -corner fast $::env(TOP_BUILD)/route.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
set summary [open $reports/route.rpt w]
puts $summary [format "extracted route: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]
close $summary
report_tns >> $reports/route.rpt
report_checks -path_delay max -group_path_count 10 >> $reports/route.rpt
report_checks -path_delay min -group_path_count 10 >> $reports/route.rpt
