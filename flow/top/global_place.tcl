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
# The blockage ends 2 um west of the west partitions' pins, which face the
# channel along their last 53 um: ended 20 um from the hub, it kept the west legs'
# brick-bus registers off those pins, east of them, so that each of their 586
# outputs ran back west along the channel beside the bus itself, and global
# routing overflowed there (14,060 overflows after three iterations, 82% of
# them in the partitions beside x = 240 to 300 um, and no convergence in 100
# extra iterations at e079756).
set pins_west [[$south_west getBBox] xMax]
foreach core [list $south_west $north_west] {
  foreach iterm [$core getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pins_west [expr {min($pins_west, [[$iterm getBBox] xMin])}]
  }
}
set channel_east [expr {$pins_west - 2 * [$block getDbUnitsPerMicron]}]
utl::info FLW 744 [format "soft blockage over the west channel ends at x = %.2f um" \
  [expr {$channel_east / double([$block getDbUnitsPerMicron])}]]
[odb::dbBlockage_create $block $channel_west $channel_south $channel_east $channel_north] setSoft

# The top has no horizontal layer over a partition (they hold M1 to M6, and M7
# runs north-south), so a cell in a vertical channel that talks to the strip
# is reached only through the horizontal channel. The placer, which counts
# straight wires, put the annotation unit's brick-data registers in the south
# vertical channel level with the memory unit's read data, and 300 other nets
# from the strip ended there and in the north one: global routing then took
# 50 extra iterations to clear 40,000 overflows inside the west partitions
# (make top-route at 688b4e9). Every partition pin lies at the hub, so soft
# blockages keep both vertical channels, beyond 10 um of the horizontal
# channel, for repeaters only.
set south_east [$block findInst u_core1]
set north_east [$block findInst u_core3]
set margin [expr {10 * [$block getDbUnitsPerMicron]}]
set column_west [[$south_west getBBox] xMax]
set column_east [[$south_east getBBox] xMin]
[odb::dbBlockage_create $block $column_west [[$south_west getBBox] yMin] $column_east \
  [expr {$channel_south - $margin}]] setSoft
[odb::dbBlockage_create $block $column_west [expr {$channel_north + $margin}] $column_east \
  [[$north_west getBBox] yMax]] setSoft

# With the default bins, under 1 um on this outline, the placer diverged near
# 15% overflow; bins of about 2 um converge. Routability-driven placement
# spreads the logic at the west mouth of the horizontal channel, where the
# brick bus and the frame settings enter the 12 um channel and global routing
# overflowed.
global_placement -density 0.6 -timing_driven -routability_driven -pad_left 1 -pad_right 1 -bin_grid_count 256

write_db $::env(TOP_BUILD)/global_place.odb
