source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(TOP_BUILD)/reports
# A report of the violations after every iteration, so that a route that stalls
# shows where: the route of 3e0b114 fell from 39,785 violations to 1,835 in four
# iterations and then by about 20 an iteration, 10 min each, to 557 after eleven.
detailed_route \
  -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1

if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
report_design_area

write_db $::env(TOP_BUILD)/route.odb
