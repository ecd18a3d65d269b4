read_db $::env(LEVEL_DATABASE)
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {!$routed} {
  puts "FAIL extraction: [$block getName] in $::env(LEVEL_DATABASE) has no routed net"
  exit 1
}

write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LEVEL_NETLIST)

# the kit has one rule set, which serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(LEVEL_SPEF)
