source flow/common/kit.tcl
source flow/common/checks.tcl
set build $::env(RAYCORE_BUILD)

read_db $build/floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails on M1 and M2, straps on M5 and M6, supply pins on the M6 straps for the top's M7 to land on
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# channel straps
# Each channel between SRAM columns gets a second M5 pair, midway between the core
# pair and the channel's far edge. The core pitch alone leaves one pair near one edge,
# 5 um from the macro clock buffers at the other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_width [expr {[$core dx] / double($dbu)}]
set column_east [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set column_east [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  }
}
set column_west [lsort -real [dict keys $column_east]]
foreach west [lrange $column_west 0 end-1] east [lrange $column_west 1 end] {
  set channel_west [expr {[dict get $column_east $west] + 1.0}]
  set channel_east [expr {$east - 1.0}]
  if {$channel_east - $channel_west > 6.0} continue
  set core_pair [expr {$core_x + 0.3 + 5.4 * ceil(($channel_west - $core_x - 0.3) / 5.4)}]
  if {$core_pair - $channel_west > $channel_east - $core_pair} {
    set pair [expr {($channel_west + $core_pair) / 2}]
  } else {
    set pair [expr {($core_pair + $channel_east) / 2}]
  }
  set pair [expr {0.012 + 0.048 * round(($pair - 0.012) / 0.048)}]
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width \
    -offset [expr {$pair - $core_x}] -starts_with GROUND
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the macros' M4 supply bars meet M5 straps of their own, spaced to cross each bar twice
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.2
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

check_supplies
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
write_db $build/pdn.odb
