source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/scan_stitch.odb

detailed_placement
optimize_mirroring
check_placement -verbose

write_db $::env(TOP_BUILD)/detail_place.odb
