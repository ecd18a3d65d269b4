source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)
set corner $::env(CORNER)

set_thread_count 4

# one corner a session, or every view takes the slow corner's clock-to-output
read_kit_liberty $corner {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/final.odb
set ::env(VIEWS_WITHOUT_DRIVERS) 1
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
read_spef $build/final.spef

write_timing_model -library_name vre_raycore_$corner -cell_name vre_raycore $build/views/vre_raycore_$corner.lib

# port timing of the view
foreach port {bk_ready px_valid px_data[0] st_idle scan_out[0]} {
  report_checks -to [get_ports $port] -format end -digits 1
}
foreach port {bk_valid bk_data[0] px_ready rst_n} {
  report_checks -from [get_ports $port] -format end -digits 1
}

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vre_raycore.lef
  write_verilog -remove_cells {TAPCELL* FILLER*} $build/views/vre_raycore.v
}
