source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(TOP_BUILD)/reports
file delete {*}[glob -nocomplain $::env(TOP_BUILD)/reports/route_drc.rpt*]
# A report of the violations after every iteration, so that a route that stalls
# shows where: the route of 3e0b114 fell from 39,785 violations to 1,835 in four
# iterations and then by about 20 an iteration, 10 min each, to 557 after eleven.
# The ECO stage routes the whole top again after its repairs, and this route
# serves its extraction, so the route stops after 10 iterations: the rebuild of
# b7481dd still had 5 violations at the hub corner after 40, over three hours,
# and the route of 0d3a132 at 2360d58 lost 50 to 110 violations an iteration
# after the fifth, at 9 to 16 minutes each (630 after the 12th, 3 h 50 min in
# all).
set failed [catch {
  detailed_route -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter 10
} message]
if {$failed} {
  error "the detailed route failed: $message"
}
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 748 "Detailed routing left $violations violations, listed in $::env(TOP_BUILD)/reports/route_drc.rpt; the ECO stage routes again."
}
report_design_area

write_db $::env(TOP_BUILD)/route.odb
