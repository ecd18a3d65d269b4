# hub channel padding
# The hub's four brick-bus legs put their registers and output inverters at
# the partitions' pins, which face the horizontal channel next to the hub, and
# the brick data's source registers, their inverters and the bus's repeaters
# gather around them. Legalized without padding, the rows there were filled to
# 99%: in the rebuild of b7481dd a 4 x 4 um bin of the channel at x = 274 um
# held 356 cell pins (210 at 4bfb975), and the detailed route stalled in that
# window with 5 violations after 40 iterations on shorts between brick-bus and
# note-data wires at the pins, where 4bfb975 had converged in 8. Every cell in
# the channel between 20 um west of the west partitions' first pin and 20 um
# east of the east partitions' last pin keeps a site clear on either side in
# each legalization, so that the pins there spread out.
proc pad_hub_channel {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set south_west [[$block findInst u_core0] getBBox]
  set north_west [[$block findInst u_core2] getBBox]
  set channel_south [$south_west yMax]
  set channel_north [$north_west yMin]
  set pins_west inf
  set pins_east -inf
  foreach name {u_core0 u_core1 u_core2 u_core3} {
    set core [$block findInst $name]
    set west [expr {[[$core getBBox] xMax] <= [$south_west xMax]}]
    foreach iterm [$core getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
      set box [$iterm getBBox]
      if {$west} {
        set pins_west [expr {min($pins_west, [$box xMin])}]
      } else {
        set pins_east [expr {max($pins_east, [$box xMax])}]
      }
    }
  }
  set west_end [expr {$pins_west - 20 * $dbu}]
  set east_end [expr {$pins_east + 20 * $dbu}]
  set padded 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x < $west_end || $x > $east_end || $y < $channel_south || $y > $channel_north} continue
    dpl::set_padding_inst $inst 1 1
    incr padded
  }
  utl::info FLW 747 [format "%d cells in the hub channel from x = %.2f to %.2f um keep a site clear on either side." \
    $padded [expr {$west_end / double($dbu)}] [expr {$east_end / double($dbu)}]]
}

# Every legalization from the detailed placement on pads the hub channel's cells
# again, the cells that the repairs and the tree added there too.
proc legalize {args} {
  pad_hub_channel
  detailed_placement {*}$args
}
