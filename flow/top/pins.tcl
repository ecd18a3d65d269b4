source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Pins go one after another from start (um along the edge) at the given pitch,
# so the caller's order is the order on the die edge.
proc place_along {names side start pitch} {
  set block [ord::get_db_block]
  set east [expr {[[$block getDieArea] xMax] / double([$block getDbUnitsPerMicron])}]
  set north [expr {[[$block getDieArea] yMax] / double([$block getDbUnitsPerMicron])}]
  set layer [expr {$side in {west east} ? "M4" : "M5"}]
  set size [expr {$side in {west east} ? {0.3 0.024} : {0.024 0.3}}]
  set position $start
  foreach name $names {
    switch $side {
      west  { set location [list 0 $position] }
      east  { set location [list $east $position] }
      south { set location [list $position 0] }
      north { set location [list $position $north] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# hub at the centre of the partition array
set hub_x {}
set hub_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vre_raycore"} continue
  set box [$inst getBBox]
  lappend hub_x [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  lappend hub_y [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]
}
set hub_x [expr {([tcl::mathfunc::min {*}$hub_x] + [tcl::mathfunc::max {*}$hub_x]) / 2}]
set hub_y [expr {([tcl::mathfunc::min {*}$hub_y] + [tcl::mathfunc::max {*}$hub_y]) / 2}]

# memory port, clocks and core reset at the south-west corner
set south [place_along {clk clk_lite} south 6.0 1.0]
set south [place_along [concat rst_n [ports m_axi_w*] [ports m_axi_aw*] [ports m_axi_b*]] south $south 0.144]
place_along [concat [ports m_axi_r*] [ports m_axi_ar*]] west 6.0 0.144

# control port above the west strip
place_along [concat [ports s_axil_*] irq] north 40.0 0.144

# pixel stream at the east mouth of the horizontal channel
set pixel [ports m_axis_*]
place_along $pixel east [expr {$hub_y - [llength $pixel] * 0.096 / 2}] 0.096

# Scan ports sit at the south mouth of the vertical channel, which carries no
# other top wiring and leads straight to the partitions' scan pins at the hub.
set scan [concat scan_en [ports scan_in*] [ports scan_out*]]
place_along $scan south [expr {$hub_x - [llength $scan] * 0.144 / 2}] 0.144

write_db $::env(TOP_BUILD)/pins.odb
