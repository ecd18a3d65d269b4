source $::env(TOP_ROOT)/flow/top/load.tcl
read_views
read_lef $kit_platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $kit_platform/lef/fakeram7_256x256.lef
read_lef $::env(RAYCORE_LEF)
read_verilog $::env(TOP_NETLIST)
link_design vre_top
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The outline follows the partition: two partitions and a channel high with
# 5 um margins, and 1.6 times as wide, which leaves the west strip.
set partition [[ord::get_db] findMaster vre_raycore]
set width [expr {[$partition getWidth] / double($dbu)}]
set height [expr {[$partition getHeight] / double($dbu)}]
set die_height [expr {ceil(2 * $height + 12.0 + 10.0)}]
set die_width [expr {round(1.6 * $die_height)}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 4.86 4.86 [expr {$die_width - 5.0}] [expr {$die_height - 4.86}]] -site asap7sc7p5t
source $kit_platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set core_north [expr {[$core yMax] / double($dbu)}]

# place_macro moves each partition by up to a few tens of nm to put its pins on
# track, so the channels are aimed below 12 um and the array off the core edge
set channel 11.9
set hub_x [expr {$core_east - 0.1 - $width - $channel / 2}]
set hub_y [expr {$core_south + $height + $channel / 2}]
set strip [expr {$hub_x - $channel / 2 - $width - $core_west}]
if {$hub_y + $channel / 2 + $height > $core_north || $strip < 85.0} {
  error "a partition of $width x $height um leaves no room for the array and the west strip"
}

set near_x [expr {$hub_x + $channel / 2}]
set near_y [expr {$hub_y + $channel / 2}]
set far_x [expr {$hub_x - $channel / 2 - $width}]
set far_y [expr {$hub_y - $channel / 2 - $height}]
set corners [dict create \
  0 [list $far_x $far_y R180] \
  1 [list $near_x $far_y MX] \
  2 [list $far_x $near_y MY] \
  3 [list $near_x $near_y R0]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "vre_raycore"} continue
  if {![regexp {u_core([0-3])$} [$inst getName] -> core]} {
    error "partition instance [$inst getName] has no core number"
  }
  lassign [dict get $corners $core] x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}

# slice pair
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
    lappend slices [$inst getName]
  }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 4} {
  error "expected 4 slice macros, found [llength $slices]"
}

# Two columns face each other across 16 um for the propagation logic, the
# west one mirrored to bring its pin edge east, midway up the west strip.
# The rows stand 2.16 um apart (45 M4 tracks, 8 rows): abutted, the upper
# memory's first read-data pin lay 48 nm above the lower one's obstruction,
# and its wire broke M4 spacing there.
set column_west $core_west
set column_east [expr {$core_west + 33.25 + 16.0}]
set slice_gap 2.16
set slice_y [expr {($core_south + $core_north) / 2 - 84.0}]
set slice_y_upper [expr {$slice_y + 84.0 + $slice_gap}]
foreach name $slices x [list $column_west $column_west $column_east $column_east] \
    y [list $slice_y $slice_y_upper $slice_y $slice_y_upper] \
    orient {MY MY R0 R0} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
}

# keep-outs and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 2 -halo_width_y 2

write_db $::env(TOP_BUILD)/floorplan.odb
