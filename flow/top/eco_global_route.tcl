source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/eco_place.odb
set_dont_use $::env(TOP_DONT_USE)
set reports $::env(TOP_BUILD)/reports

# Every wire is cleared and the whole top routed again along new guides, with
# the route stages' settings. The detailed router routes every net of a
# routed database again in any case, and wires that it reads back from a
# database that was extracted can hold zero-length segments.
set block [ord::get_db_block]
set cleared 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
utl::info FLW 763 "$cleared routed nets cleared for the ECO's route."

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_eco.rpt -verbose
estimate_parasitics -global_routing
set summary [open $reports/eco.rpt a]
puts $summary [format "global route of the repaired top: setup %.1f ps, hold %.1f ps on its parasitics" \
  [sta::worst_slack -max] [sta::worst_slack -min]]
close $summary

write_db $::env(TOP_BUILD)/eco_grt.odb
