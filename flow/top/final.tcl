source $::env(TOP_ROOT)/flow/top/load.tcl
source $::env(TOP_ROOT)/flow/top/clock_leaves.tcl
read_views
read_db $::env(TOP_BUILD)/eco.odb

# Fillers only, since decaps added after routing can break spacing to wires.
# Each threshold flavour needs its own, to continue the implant of its row.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# instances named like their output nets (clock_leaves.tcl)
rename_net_named_instances

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_BUILD)/final.v
