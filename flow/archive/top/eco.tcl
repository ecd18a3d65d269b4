source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/common/vt_swap.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
# ECO_ROUND 1 repairs the routed top (route.odb), round 2 the result of round 1
# (eco.odb), each followed by its own route (eco_route.tcl).
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
load_tree_stage $::env(TOP_BUILD)/[expr {$round == 1 ? "route.odb" : "eco.odb"}]
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set reports $::env(TOP_BUILD)/reports
file mkdir $reports

# ECO stage, first half: repairs on the extracted parasitics of the routed top,
# with only the added and resized cells legalized. The second half
# (eco_route.tcl) routes the result.

# instances named like their output nets, ahead of the extraction
rename_net_named_instances

# extracted parasitics of the routed top
set spef $::env(TOP_BUILD)/[expr {$round == 1 ? "route.spef" : "eco.spef"}]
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
set summary [open $reports/$tag.rpt w]
puts $summary [format "extracted: setup %.1f ps, hold %.1f ps, %d slew, load or fanout violations" \
  $setup $hold $electrical]

# Threshold swaps first, which move no wire; what they leave goes to the repair below.
if {$setup < 0} {
  set swapped [swap_setup_paths 8]
  set setup [worst_corner_slack max]
  set hold [worst_corner_slack min]
  puts $summary [format "after %d threshold swaps: setup %.1f ps, hold %.1f ps" [llength $swapped] $setup $hold]
}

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
#
# The new route moves slack by itself: round 1 of f34d637 repaired to +1.6 ps
# of setup and +6.2 ps of hold, and its route read -22.2 ps and -2.0 ps, with
# 109 slew, load or fanout violations where 21 were left. Round 2 therefore
# repairs to 15 ps of setup and 12 ps of hold, with 15% of slew and load
# margin. Its worst path (frame_axis to the footprint engine's above_b, -22.2 ps)
# is launched 94 ps after it is captured, so its capturing registers first get
# clock delay where their own paths have room (useful skew, as at the
# global-route stage).
set margins [expr {$round == 1 ? {5 8 0} : {15 12 15}}]
lassign $margins setup_margin hold_margin electrical_margin
set before_cells [cell_masters]
set split [split_slow_clock_leaves 50.0 20.0]
if {$split} {
  puts $summary [format "after %d clock leaves split: setup %.1f ps, hold %.1f ps" $split \
    [worst_corner_slack max] [worst_corner_slack min]]
}
if {$round > 1} {
  # chains are numbered on from those of the global-route stage
  set ::skew_chain 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^clk_skew_(\d+)_} [$inst getName] -> index] && $index > $::skew_chain} {
      set ::skew_chain $index
    }
  }
  delay_capture_clocks $setup_margin
}
# Both edit the database directly, after which repair_design stopped with
# EST-0104 (inconsistent parasitics state): the estimates are made again, and the
# extracted parasitics read over them. The split and delayed leaves keep their
# extracted wire to the loads that they handed on, which only adds load.
if {$split || $round > 1} {
  estimate_parasitics -placement
  read_extracted $spef
  puts $summary [format "after the clock edits: setup %.1f ps, hold %.1f ps" \
    [worst_corner_slack max] [worst_corner_slack min]]
}
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -repair_tns 100 -skip_gate_cloning
repair_hold $hold_margin -skip_buffer_removal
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

# extract_parasitics rewrites the wires that it reads: written after it, the
# route stage's clean database (1 violation in a 20 x 15 um window of the hub by
# the router's checker) held 28,088 there. The route half clears every wire of
# this database before it routes again, so only its placement is used.
write_db $::env(TOP_BUILD)/${tag}_place.odb
