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

# With the default bins, under 1 um on this outline, the placer diverged near
# 15% overflow; bins of about 2 um converge. Routability-driven placement
# spreads the logic at the west mouth of the horizontal channel, where the
# brick bus and the frame settings enter the 12 um channel and global routing
# overflowed.
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1 -bin_grid_count 256

write_db $::env(TOP_BUILD)/global_place.odb
