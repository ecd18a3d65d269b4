source flow/common/kit.tcl
source flow/common/scan.tcl
set build $::env(RAYCORE_BUILD)

read_db $build/pdn.odb

scan_swap_flops scan_en
global_connect

write_db $build/scan_swap.odb
