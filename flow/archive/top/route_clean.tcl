source $::env(TOP_ROOT)/flow/top/corners.tcl
source $::env(TOP_ROOT)/flow/common/backend.tcl
source $::env(TOP_ROOT)/flow/top/route_fix.tcl
# Route stage, second half: the violations that the capped detailed route
# (detail_route.tcl) leaves are cleared by route_fix.tcl in up to two passes; a
# clean route is passed on unchanged.
load_tree_stage $::env(TOP_BUILD)/route.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.0
set reports $::env(TOP_BUILD)/reports
set left [clear_violations_of_route $reports/route_drc.rpt $reports/route_clean 2 1.5]
if {$left} {
  utl::warn FLW 748 "Routing still has $left violations after clearing, listed in $reports/route_clean_2.rpt; the ECO stage routes again."
}
write_db $::env(TOP_BUILD)/route_clean.odb
