source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)

read_db $build/synth.odb

# outline for 13,400 um2 of cells, scan flops and macros at 54% utilization, in the planned 1.26 aspect
set die_width 178.0
set die_height 141.0
set margin 1.08
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]] -site asap7sc7p5t
source $kit_platform/openRoad/make_tracks.tcl

source flow/raycore/macros.tcl
source flow/raycore/pins.tcl

# one-um keep-out round every macro, which also gives the short rows beside them their end taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 1.0 -halo_width_y 1.0

check_macros
write_db $build/floorplan.odb
