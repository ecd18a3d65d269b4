source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco_route.tcl
source flow/common/vt_swap.tcl
source flow/common/def_wires.tcl
source flow/common/held_eco.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 8
set macros {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_kit_corners {SS FF} $macros
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_spef -corner SS $build/routed.spef
read_spef -corner FF $build/routed.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [worst_corner_slack max]
set hold [worst_corner_slack min]
set electrical [electrical_violations]
write_def $build/routed.def

proc keep_routed {build} {
  file copy -force $build/routed.odb $build/final.odb
  file copy -force $build/routed.def $build/final.def
  file copy -force $build/routed.spef $build/final.spef
  exit
}

# the design as it stands, with its own extraction
proc write_final {build} {
  write_db $build/final.odb
  write_def $build/final.def
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $build/final.spef
  read_spef -corner SS $build/final.spef
  read_spef -corner FF $build/final.spef
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_vt_share
}

# threshold swaps first, which move no wire. RAYCORE_ECO_SWAPS_ONLY=1 stops there
# whatever is left, writing the routed wires with the swaps alone.
set swaps_only [expr {[info exists ::env(RAYCORE_ECO_SWAPS_ONLY)] && $::env(RAYCORE_ECO_SWAPS_ONLY)}]
if {$setup < 0 && $hold >= 0 && ($electrical == 0 || $swaps_only)} {
  set swapped [swap_setup_paths 8]
  set setup [worst_corner_slack max]
  set hold [worst_corner_slack min]
  utl::info FLW 758 "[llength $swapped] cells swapped to their SLVT twin: setup $setup ps, hold $hold ps."
  if {$setup >= 0 && $hold >= 0 || $swaps_only} {
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
      utl::info FLW 761 "The threshold swaps repair the routed design, which is written with no wire changed."
    } else {
      utl::warn FLW 767 "Threshold swaps only (RAYCORE_ECO_SWAPS_ONLY): the design is written with no wire changed and $electrical slew, load or fanout violations left."
    }
    write_final $build
    exit
  }
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  utl::info FLW 750 "Nothing to repair (setup $setup ps, hold $hold ps, no slew, load or fanout violation), so the routed design is written unchanged."
  keep_routed $build
}
utl::info FLW 753 "Setup $setup ps, hold $hold ps, $electrical slew, load or fanout violations."

# A routed design that meets hold gets the smallest repair: its slow nets split and
# its setup paths swapped to SLVT twins, so that only the split nets are routed again.
# The full repair below, with repair_design and repair_timing, moved 121 cells on
# the partition of 5a9d4f1, and the route of that stopped at a pin without an
# access point.
if {$hold >= 0} {
  remove_fillers
  # the swaps come before the incremental global route, which would otherwise
  # take each swapped cell's nets as changed and remove their wires (93 nets on
  # the partition of 5a9d4f1)
  set swapped [swap_setup_paths 8]
  set before_nets [net_pins]
  global_route -start_incremental
  set inserted [split_slow_nets]
  utl::info FLW 763 "[llength $inserted] nets split, [llength $swapped] cells swapped to their SLVT twin: setup [worst_corner_slack max] ps, hold [worst_corner_slack min] ps before routing."
  foreach inst $inserted {
    dpl::set_padding_inst $inst 1 1
  }
  place_changed_cells $inserted
  set routed_before [routed_net_names]
  utl::info FLW 764 "[unroute_changed $inserted $before_nets] nets to route again."
  global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

  set route [nets_to_route $routed_before]
  if {![route_held_nets $build $route $macros {M2-M6 M4-M6}]} {
    utl::warn FLW 775 "The held route failed, so the routed design is written unchanged."
    keep_routed $build
  }
  place_kit_fillers
  check_placement -verbose
  global_connect
  check_supplies
  write_final $build
  # The split nets' new wires move the slack of the paths through them, so the
  # swaps are run again on the extracted design, which needs no new wire.
  if {[worst_corner_slack max] < 0 && [worst_corner_slack min] >= 0} {
    set swapped [swap_setup_paths 8]
    utl::info FLW 769 "[llength $swapped] more cells swapped to their SLVT twin after the route: setup [worst_corner_slack max] ps, hold [worst_corner_slack min] ps."
    write_db $build/final.odb
    write_def $build/final.def
    report_corner_slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  exit
}

# repair on the extracted design
remove_fillers
set before_cells [cell_masters]
set before_nets [net_pins]
global_route -start_incremental
repair_ties
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 6 -skip_buffer_removal
set changed [changed_cells $before_cells]
# Each added or resized cell keeps a site clear on either side. Abutted against a
# flop, a new hold buffer took the only access point of its scan input, and the
# router stopped (DRT-1231), also with its neighbours' nets routed again.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells $changed
utl::info FLW 751 "[llength $changed] cells added or resized, [unroute_changed $changed $before_nets] nets to route again."
global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

# An ECO whose route does not come out clean is dropped, and the routed design
# goes on with the misses that the repair was for. With the flow of f1015b0 the
# route stopped twice with DRT-1231, and the reroute of every signal net then left
# 444 violations, 390 of them between kept clock wires and the rails.
if {[catch {route_eco $build/logs/eco_route_drc.rpt} message]} {
  utl::warn FLW 757 "ECO routing failed ($message), so the routed design is written unchanged."
  keep_routed $build
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 752 "ECO routing left $violations violations, listed in $build/logs/eco_route_drc.rpt, so the routed design is written unchanged."
  keep_routed $build
}

place_kit_fillers
check_placement -verbose
global_connect
check_supplies
write_db $build/final.odb
write_def $build/final.def

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
