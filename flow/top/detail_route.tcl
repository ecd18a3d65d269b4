source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(TOP_BUILD)/reports
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -verbose 1

if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
report_design_area

write_db $::env(TOP_BUILD)/route.odb
