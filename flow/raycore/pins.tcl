set block [ord::get_db_block]

proc group_ports {block bases} {
  set names {}
  foreach base $bases {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base || [string match "$base\\\[*\\\]" $name]} {
        lappend bits $name
      }
    }
    lappend names {*}[lsort -dictionary $bits]
  }
  return $names
}

# south edge, from the corner east: brick bus, pixel stream, then the returns to the dispatcher
set south_groups {
  {bk_valid bk_kind bk_mask bk_brick bk_row bk_shift bk_part bk_first bk_last}
  {bk_data}
  {px_valid px_data px_ready}
  {bk_ready st_tile_done st_sample st_stranded st_idle}
}
set x 1.5
foreach group $south_groups {
  foreach port [group_ports $block $group] {
    set track_x [expr {0.012 + 0.048 * round(($x - 0.012) / 0.048)}]
    place_pin -pin_name $port -layer M5 -location [list $track_x 0.24] -pin_size {0.024 0.48} -force_to_die_boundary
    set x [expr {$x + 0.144}]
  }
  set x [expr {$x + 1.0}]
}

# west edge, from the corner north: clock, reset, instance number and scan
set west_groups {
  {clk}
  {rst_n core_id}
  {scan_en scan_in scan_out}
}
set y 1.5
foreach group $west_groups {
  foreach port [group_ports $block $group] {
    set track_y [expr {0.012 + 0.048 * round(($y - 0.012) / 0.048)}]
    place_pin -pin_name $port -layer M4 -location [list 0.24 $track_y] -pin_size {0.48 0.024} -force_to_die_boundary
    set y [expr {$y + 0.48}]
  }
  set y [expr {$y + 1.0}]
}

set unplaced [lmap bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  utl::error FLW 721 "Ports without a pin: $unplaced"
}
