source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 8
read_kit_corners {SS FF} {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/repair.odb
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# the builder would put the macros on a tree of their own, clocked about 150 ps ahead of the flops
set macro_clocks [detach_macro_clocks]

# register tree below the corner root buffer
set block [ord::get_db_block]
set root_buffer [[lindex [[$block findNet clk] getITerms] 0] getInst]
set root_net [[$root_buffer findITerm Y] getNet]
# a net named like its driver makes the SPEF node names ambiguous (STA-1652)
$root_net rename clk_trunk
set root_location [$root_buffer getLocation]

# one buffer type keeps the branches matched at both corners. The x12f drives the longest M5 span for its delay,
# and in SLVT it keeps the insertion low for a few hundred cells of the Vt budget.
clock_tree_synthesis -clk_nets [$root_net getName] \
  -buf_list BUFx12f_ASAP7_75t_SL \
  -root_buf BUFx12f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 40

# the builder moves the root buffer to the middle of the tree. It goes back beside the pin, so that the top
# drives one buffer, and the trunk to the middle gets repeaters.
$root_buffer setLocation {*}$root_location
attach_macro_clocks $macro_clocks BUFx12f_ASAP7_75t_SL
estimate_parasitics -placement
repair_clock_nets

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
estimate_parasitics -placement
report_insertion clk
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
report_corner_slack

# post-tree repair
repair_timing -setup -setup_margin 10 -repair_tns 100
# 6 ps above the constraints is kept for the flat timing across both levels, where block hold reads worse
repair_timing -hold -hold_margin 6

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -scenes SS -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes FF -format full_clock_expanded -fields {fanout cap slew} -digits 1
report_corner_slack
report_insertion clk
report_design_area
report_vt_share

check_supplies
check_constrained
write_db $build/cts.odb
