source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 4
read_kit_corners {SS FF} {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/detail_route.odb
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc

place_kit_fillers
check_placement -verbose
global_connect
check_supplies
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/routed.odb

# extraction drops the router's patches from the session, so it comes after the database is written
extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/routed.spef
