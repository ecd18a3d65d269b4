source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/final.odb

set views $::env(TOP_BUILD)/views
write_verilog -remove_cells {TAPCELL*} $views/vre_top.v
write_def $views/vre_top.def
write_abstract_lef -bloat_occupied_layers $views/vre_top.lef
write_sdc -no_timestamp $views/vre_top.sdc
