source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 4
read_kit_liberty SS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/scan_stitch.odb
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# clock root buffer at the corner pin, so that the views show the top one input and not the unbuilt tree
insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net clk -location {1.4 1.5} -buffer_name clk_root -net_name clk_root

estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1 -group_path_count 5
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
report_vt_share

check_macros
check_supplies
check_constrained
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/repair.odb
