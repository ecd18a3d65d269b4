source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/eco_route.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
load_tree_stage $::env(TOP_BUILD)/route.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# extracted parasitics of the routed top
set spef $::env(TOP_BUILD)/route.spef
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [worst_corner_slack max]
set hold [worst_corner_slack min]
set electrical [electrical_violations]
set summary [open $reports/eco.rpt w]
puts $summary [format "extracted: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  $setup $hold $electrical]

# Threshold swaps first, which move no wire; what they leave goes to the repair below.
if {$setup < 0} {
  set swapped [swap_setup_paths 8]
  set setup [worst_corner_slack max]
  set hold [worst_corner_slack min]
  puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps" [llength $swapped] $setup $hold]
}
# The swapped design moves no wire, so it stands if the repair's route fails.
write_db $::env(TOP_BUILD)/eco_swaps.odb

# Slew and load first, since their buffers change the paths that timing repair
# sees; then setup, then hold with a margin for the reroute. Only the cells that
# the repair added or resized are legalized, and only their nets rerouted. Slow
# clock leaves are split ahead of them all.
set before_cells [cell_masters]
set before_nets [net_pins]
set split [split_slow_clock_leaves 50.0 20.0]
if {$split} {
  set setup [worst_corner_slack max]
  set hold [worst_corner_slack min]
  puts $summary [format "after %d clock leaves split: setup %.1f ps, hold %.1f ps" $split $setup $hold]
}
if {$setup < 0 || $hold < 0 || $electrical > 0 || $split} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0 -skip_buffer_removal -repair_tns 100 -skip_gate_cloning
  repair_hold 6 -skip_buffer_removal
  set changed [changed_cells $before_cells]
  # Each added or resized cell keeps a site clear on either side. Abutted against a
  # flop, a new hold buffer took the only access point of its scan input, and the
  # router stopped (DRT-1231), also with its neighbours' nets routed again.
  foreach inst $changed {
    dpl::set_padding_inst $inst 1 1
  }
  place_changed_cells $changed
  utl::info FLW 751 "[llength $changed] cells added or resized, [unroute_changed $changed $before_nets] nets to route again."
  global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

  # Two attempts only: on the partition the third, a reroute of every signal
  # net, left 444 violations after two hours (runs/route_partition.rst).
  set failed [catch {route_eco $reports/eco_drc.rpt 2} message]
  set violations [expr {$failed ? -1 : [detailed_route_num_drvs]}]
  if {$failed || $violations} {
    set reason [expr {$failed ? "failed ($message)" : "left $violations violations, listed in $reports/eco_drc.rpt"}]
    utl::warn FLW 752 "ECO routing $reason, so the routed design with only the threshold swaps goes on."
    puts $summary "ECO routing $reason; eco.odb is the routed design with only the threshold swaps"
    close $summary
    file copy -force $::env(TOP_BUILD)/eco_swaps.odb $::env(TOP_BUILD)/eco.odb
    exit
  }

  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  puts $summary [format "after the ECO: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations, %d routing violations" \
    [worst_corner_slack max] [worst_corner_slack min] [electrical_violations] $violations]
}
close $summary
report_tns >> $reports/eco.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/eco.rpt
report_checks -path_delay min -group_path_count 5 >> $reports/eco.rpt

write_db $::env(TOP_BUILD)/eco.odb
