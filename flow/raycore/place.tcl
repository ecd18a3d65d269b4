source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 4
read_kit_liberty SS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/scan_swap.odb
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

remove_buffers
buffer_ports

global_placement -density 0.6 -pad_left 1 -pad_right 1 -timing_driven -routability_driven

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

global_connect
check_macros
check_supplies
write_db $build/place.odb
