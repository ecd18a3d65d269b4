source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/top/eco_grt.tcl
# ECO stage: the global route in a session of its own, from which the detailed
# route (eco_route.tcl) starts.
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
load_tree_stage $::env(TOP_BUILD)/${tag}_place.odb
set_dont_use $::env(TOP_DONT_USE)
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set reports $::env(TOP_BUILD)/reports
route_globally_anew $reports $tag
write_db $::env(TOP_BUILD)/${tag}_grt.odb
