read_db $::env(HANDOFF_DATABASE)
write_verilog -remove_cells {TAPCELL* FILLER*} $::env(HANDOFF_NETLIST)
