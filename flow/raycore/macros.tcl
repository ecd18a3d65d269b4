set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_size {block name} {
  set master [[$block findInst $name] getMaster]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

set echo_banks {}
set shadow_banks {}
set ray_state {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeregfile_128x64 { lappend echo_banks [$inst getName] }
    fakeregfile_64x64 { lappend shadow_banks [$inst getName] }
    fakeram_256x128 { lappend ray_state [$inst getName] }
  }
}
set echo_banks [lsort -dictionary $echo_banks]
set shadow_banks [lsort -dictionary $shadow_banks]
if {[llength $echo_banks] != 8 || [llength $shadow_banks] != 4 || [llength $ray_state] != 1} {
  utl::error FLW 720 "Expected 8 echo banks, 4 shadow banks and one ray state memory."
}

# bank columns against the east edge, pin edges facing west toward the samplers
set columns [list \
  [lrange $echo_banks 0 2] \
  [lrange $echo_banks 3 5] \
  [list {*}[lrange $echo_banks 6 7] [lindex $shadow_banks 0]] \
  [lrange $shadow_banks 1 3]]

# 7 um between columns keeps each pin edge clear for about five hold buffers an input. Origins sit on the
# site grid in x and on the M4 pitch in y, so that the macro pins land on tracks.
set column_right $core_right
foreach column $columns {
  lassign [macro_size $block [lindex $column 0]] width
  set x [expr {floor(($column_right - $width) / 0.054) * 0.054}]
  set top $core_top
  foreach name $column {
    lassign [macro_size $block $name] width height
    set y [expr {floor(($top - $height) / 0.048) * 0.048}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    set top [expr {$y - 1.0}]
  }
  set column_right [expr {$x - 7.0}]
}

# ray state in the north-west corner, mirrored so that its pins face the scheduler and the pixel output
set ray_state [lindex $ray_state 0]
lassign [macro_size $block $ray_state] width height
set y [expr {floor(($core_top - $height) / 0.048) * 0.048}]
place_macro -macro_name $ray_state -location [list $core_left $y] -orientation MY
