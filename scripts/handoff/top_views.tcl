source $::env(HANDOFF_ROOT)/flow/common/kit.tcl
source $::env(HANDOFF_ROOT)/flow/common/checks.tcl
set corner $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_OUT)

set_thread_count $::env(HANDOFF_THREADS)

# one corner a session, so that the fast view keeps its own clock-to-output
read_kit_liberty $corner [list fakeram7_256x256 $::env(HANDOFF_RAYCORE_LIB)]
read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
read_sdc_strict $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

write_timing_model -library_name vre_top_$corner -cell_name vre_top $out/vre_top_$corner.lib

# port timing of the view
foreach port {m_axi_arvalid m_axis_tvalid s_axil_rvalid irq scan_out[0]} {
  report_checks -to [get_ports $port] -format end -digits 1
}
foreach port {m_axi_rdata[0] m_axis_tready s_axil_awaddr[0] rst_n} {
  report_checks -from [get_ports $port] -format end -digits 1
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/vre_top.lef
  write_sdc -no_timestamp $::env(HANDOFF_WORK)/vre_top.written.sdc
}
