source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 8
read_kit_corners {SS FF} {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# M1 carries the cell pins and rails only, and M6 also the supply pins
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# One tie cell for each constant load before routing. Left to the ECO stage, the
# split of 97 shared ties added that many cells to its detailed route.
repair_ties
set_placement_padding -global -left 1 -right 1
detailed_placement

pin_access
global_route -congestion_report_file $build/logs/congestion.rpt -verbose

# antennas
repair_antennas -iterations 5
check_antennas

# repair from global-route parasitics
set_placement_padding -global -left 1 -right 1
# Slew and load carry a margin here: repaired to the limit on global-route
# parasitics, 46 pins were over it once extracted (flow of 0a9d7be).
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_design.rpt

estimate_parasitics -global_routing
report_corner_slack
repair_timing -setup -setup_margin 5 -repair_tns 100
# Repaired here to a 6 ps margin, FF hold read -3.0 ps once routed and extracted
# (flow of 0a9d7be), so the margin is 10 ps.
repair_timing -hold -hold_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/logs/congestion_repair_timing.rpt

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_corner_slack
report_insertion clk
report_design_area
report_vt_share

check_supplies
check_constrained
write_db $build/global_route.odb
