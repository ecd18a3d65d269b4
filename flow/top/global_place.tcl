source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/pdn.odb

set_dont_use $::env(TOP_DONT_USE)

# Logic placed along the horizontal channel drew the dispatcher's settings
# buses into it, and global routing overflowed at the channel's west mouth.
# A soft blockage keeps the channel west of the hub for the brick bus and its
# repeaters, so that the dispatcher stays in the strip at the mouth.
set block [ord::get_db_block]
set south_west [$block findInst u_core0]
set north_west [$block findInst u_core2]
set channel_south [[$south_west getBBox] yMax]
set channel_north [[$north_west getBBox] yMin]
set channel_west [[$south_west getBBox] xMin]
set channel_east [expr {[[$south_west getBBox] xMax] - 20 * [$block getDbUnitsPerMicron]}]
[odb::dbBlockage_create $block $channel_west $channel_south $channel_east $channel_north] setSoft

# The brick annotation is fenced at the strip's east edge beside the channel
# mouth. Left free, the placer spread it from the read port to past the hub and
# put its descriptor queue in the east channel, so that the walk's issue and the
# beat valid crossed the die twice in a cycle (-275 ps and -176 ps after repair).
set dbu [$block getDbUnitsPerMicron]
set channel_middle [expr {($channel_south + $channel_north) / 2}]
set annotate_region [odb::dbRegion_create $block annotate]
$annotate_region setRegionType EXCLUSIVE
odb::dbBox_create $annotate_region [expr {$channel_west - 27 * $dbu}] [expr {$channel_middle - 18 * $dbu}] \
  [expr {$channel_west - 5 * $dbu}] [expr {$channel_middle + 18 * $dbu}]
set annotate_group [odb::dbGroup_create $annotate_region annotate]
foreach inst [$block getInsts] {
  if {[string match u_annotate/* [$inst getName]]} {
    $annotate_group addInst $inst
  }
}

# With the default bins, under 1 um on this outline, the placer diverged near
# 15% overflow; bins of about 2 um converge. Routability-driven placement
# spreads the logic at the west mouth of the horizontal channel, where the
# brick bus and the frame settings enter the 12 um channel and global routing
# overflowed.
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1 -bin_grid_count 256

write_db $::env(TOP_BUILD)/global_place.odb
