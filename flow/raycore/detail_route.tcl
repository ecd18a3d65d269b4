set build $::env(RAYCORE_BUILD)

set_thread_count 8
read_db $build/global_route.odb
set_routing_layers -signal M2-M6 -clock M4-M6

detailed_route -output_drc $build/logs/detail_route_drc.rpt \
  -save_guide_updates \
  -verbose 1

set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 740 "Detailed routing left $violations violations, listed in $build/logs/detail_route_drc.rpt."
}
write_db $build/detail_route.odb
