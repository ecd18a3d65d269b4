source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/pdn.odb

set_dont_use $::env(TOP_DONT_USE)
# With the default bins, under 1 um on this outline, the placer diverged near
# 15% overflow; bins of about 2 um converge.
global_placement -density 0.6 -timing_driven -pad_left 1 -pad_right 1 -bin_grid_count 256

write_db $::env(TOP_BUILD)/global_place.odb
