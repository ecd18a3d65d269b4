source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)
set corner $::env(CORNER)

set_thread_count 4

# one corner a session, or every view takes the slow corner's clock-to-output
read_kit_liberty $corner {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/repair.odb
set ::env(VIEWS_WITHOUT_DRIVERS) 1
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name vre_raycore_$corner -cell_name vre_raycore $build/views/vre_raycore_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/vre_raycore.lef
}
