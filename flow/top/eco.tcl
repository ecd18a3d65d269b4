source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/route.odb
set_dont_use $::env(TOP_DONT_USE)

set block [ord::get_db_block]
set spef $::env(TOP_BUILD)/route.spef
define_process_corner -ext_model_index 0 $kit_platform/rcx_patterns.rules
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/eco.rpt w]
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts $report [format "extracted: worst setup slack %.1f ps, worst hold slack %.1f ps" $setup $hold]

# Repair only when the extracted layout misses, then reroute the nets whose
# pins were added, resized or moved.
if {$setup < 0 || $hold < 0} {
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }

  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -repair_tns 50
  repair_timing -hold -hold_margin 5
  detailed_placement

  set touched [dict create]
  foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 730 "ECO reroutes [dict size $touched] nets."
  global_route -end_incremental
  detailed_route \
    -output_drc $::env(TOP_BUILD)/reports/eco_drc.rpt -verbose 1

  extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  puts $report [format "after the ECO: worst setup slack %.1f ps, worst hold slack %.1f ps" \
    [sta::worst_slack -max] [sta::worst_slack -min]]
}
close $report
report_tns >> $::env(TOP_BUILD)/reports/eco.rpt
report_checks -path_delay max -group_path_count 5 >> $::env(TOP_BUILD)/reports/eco.rpt
report_checks -path_delay min -group_path_count 5 >> $::env(TOP_BUILD)/reports/eco.rpt
report_clock_skew >> $::env(TOP_BUILD)/reports/eco.rpt

write_db $::env(TOP_BUILD)/eco.odb
