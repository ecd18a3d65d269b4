source $::env(TOP_ROOT)/flow/top/load.tcl
read_views
read_db $::env(TOP_BUILD)/eco2.odb

# Fillers only, since decaps added after routing can break spacing to wires.
# Each threshold flavour needs its own, to continue the implant of its row.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# insert_buffer gives a buffer and its output net the same name, which makes the
# netlist illegal Verilog and the SPEF's node names ambiguous
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_buffer
    utl::info FLW 731 "Renamed instance $name to ${name}_buffer."
  }
}

write_db $::env(TOP_BUILD)/final.odb
write_def $::env(TOP_BUILD)/final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(TOP_BUILD)/final.v
