source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
load_tree_stage $::env(TOP_BUILD)/route.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ECO stage, first half: repairs on the extracted parasitics of the routed top,
# with only the added and resized cells legalized. The second half
# (eco_route.tcl) routes the result.

# extracted parasitics of the routed top
set spef $::env(TOP_BUILD)/route.spef
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
proc read_extracted {spef} {
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
read_extracted $spef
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

# The resizer estimates each net that it changes. Without an estimate it fell
# back to wire-load models (EST-0027), which the kit does not have, so the
# repair of 4bfb975 timed its new buffers with no wire at all: it read setup
# met after 7 resizes where the extracted route missed by 24.6 ps. Placement
# estimates are made first and the extracted parasitics read over them, so that
# every net keeps its extracted parasitics until the repair changes it.
estimate_parasitics -placement
read_extracted $spef
puts $summary [format "extracted, before repair: setup %.1f ps, hold %.1f ps" \
  [worst_corner_slack max] [worst_corner_slack min]]

# Slew and load first, since their buffers change the paths that timing repair
# sees; then setup, then hold, each with a margin for the new route. Slow clock
# leaves are split ahead of them all.
set before_cells [cell_masters]
set split [split_slow_clock_leaves 50.0 20.0]
if {$split} {
  puts $summary [format "after %d clock leaves split: setup %.1f ps, hold %.1f ps" $split \
    [worst_corner_slack max] [worst_corner_slack min]]
}
repair_design
repair_timing -setup -setup_margin 5 -skip_buffer_removal -repair_tns 100 -skip_gate_cloning
repair_hold 8 -skip_buffer_removal
set changed [changed_cells $before_cells]
# Each added or resized cell keeps a site clear on either side. Abutted against a
# flop, a new hold buffer took the only access point of its scan input, and the
# router stopped (DRT-1231).
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells $changed
check_placement -verbose
puts $summary [format "repair: %d cells added or resized; setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations on estimates of the changed nets" \
  [llength $changed] [worst_corner_slack max] [worst_corner_slack min] [electrical_violations]]
close $summary
utl::info FLW 751 "[llength $changed] cells added or resized."

write_db $::env(TOP_BUILD)/eco_place.odb
