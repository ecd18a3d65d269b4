source $::env(TOP_ROOT)/flow/top/corners.tcl
load_tree_stage $::env(TOP_BUILD)/global_route.odb

set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $::env(TOP_BUILD)/reports
file delete {*}[glob -nocomplain $::env(TOP_BUILD)/reports/route_drc.rpt*]
# The route stage runs the router's first pass only (iteration 0): its wires
# have their final lengths and layers but not yet their spacing, and serve the
# extraction on which the ECO stage repairs. The ECO stage then routes the whole
# top again to its end from a new global route, since this router routes every
# net of a routed database again. Whole routes of the top took 2 h 3 min and
# 4 h 39 min at twelve threads, the first iteration about half an hour of that.
set failed [catch {
  detailed_route -output_drc $::env(TOP_BUILD)/reports/route_drc.rpt -drc_report_iter_step 1 -verbose 1 \
    -droute_end_iter 0
} message]
if {$failed} {
  error "the detailed route failed: $message"
}
if {![design_is_routed]} {
  error "detailed routing left nets unrouted"
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::info FLW 748 "The first pass left $violations violations, listed in $::env(TOP_BUILD)/reports/route_drc.rpt; the ECO stage routes the top to its end."
}
report_design_area

write_db $::env(TOP_BUILD)/route.odb
