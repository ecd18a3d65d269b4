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
# The blockage ends 20 um west of the west partitions' pins, which face the
# channel along their last 53 um: ended 20 um from the hub, it kept the west legs'
# brick-bus registers off those pins, east of them, so that each of their 586
# outputs ran back west along the channel beside the bus itself, and global
# routing overflowed there (14,060 overflows after three iterations, 82% of
# them in the partitions beside x = 240 to 300 um, and no convergence in 100
# extra iterations at e079756). Ended 2 um west of the pins (78c6ed9), it left
# the rows beside the pins 60% to 78% full, and 150 of the west legs'
# registers and their output inverters went east of their pins, into the hub
# corner: 150 of the 590 nets that cross x = 286 um in the channel ran back
# west from there, the corner's M2, M4 and M6 were filled to capacity, and the
# detailed route stalled there (3e0b114). The 20 um before the pins give the
# legs room beside their own pins.
set pins_west [[$south_west getBBox] xMax]
foreach core [list $south_west $north_west] {
  foreach iterm [$core getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set pins_west [expr {min($pins_west, [[$iterm getBBox] xMin])}]
  }
}
set channel_east [expr {$pins_west - 20 * [$block getDbUnitsPerMicron]}]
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
#
# The target density is 0.80. The read window of the refresh fix (5a8acd9) took
# the movable cells to 65.8% of the free core, over the 0.6 that had served
# before, and the placer then spread every cell evenly over all free rows
# (GPL-0302, uniform 0.66): the dispatcher's band adders, pushed out of the full
# west strip, went along the channel to the hub, and a path from the band
# registers crossed the die twice (-222.9 ps after the placement repair of
# 0d3a132). At 0.80 the strip holds its own logic, the same repair ends at
# +7.4 ps, and the placer's own estimate of routing overflow falls from 1,652 to
# 760 (GPL-0041, its last report); 0.72 gave 944.
# TOP_PLACE_DENSITY, for trials in a build folder of their own, sets another target.
set density [expr {[info exists ::env(TOP_PLACE_DENSITY)] ? $::env(TOP_PLACE_DENSITY) : 0.80}]
global_placement -density $density -timing_driven -routability_driven -pad_left 1 -pad_right 1 -bin_grid_count 256

# hub leg registers at their pins
# Each partition's brick-bus input is driven by a hub leg register, through its
# output inverter, and each partition's pins face the horizontal channel next to
# the hub. A leg register placed beyond its pin, toward the hub, sends its
# output back along the channel through the hub corner, where every bus of the
# channel turns into the vertical channel. On the first placement of 78c6ed9,
# 378 of the west legs' 588 registers ended more than 4 um beyond their pins,
# 80 of them more than 16 um. After the first placement, each register more than
# 2 um beyond its pin is moved with its inverter to stop at the pin (west
# partitions: the inverter's east edge at the pin; east partitions: the
# inverter's west edge at it), keeping its row, and the detailed placement
# legalizes them among their neighbours. A second global placement around the
# moved registers, held in place, was tried instead: it spread the brick-bus
# source registers of u_annotate from x = 40 to 470 um, and the tree of their
# clock gate then reached one of them 195.6 ps after the other registers, with
# 12,610 hold buffers and -274 ps of hold at the tree stage.
proc hub_leg_cells {} {
  set block [ord::get_db_block]
  set hub_x {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vre_raycore"} {
      set box [$inst getBBox]
      lappend hub_x [$box xMin] [$box xMax]
    }
  }
  set hub_x [expr {([tcl::mathfunc::min {*}$hub_x] + [tcl::mathfunc::max {*}$hub_x]) / 2}]
  set chains {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "vre_raycore"} continue
    set box [$inst getBBox]
    set west [expr {[$box xMax] < $hub_x}]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} continue
      set cells {}
      set cell [$driver getInst]
      # through at most two single-load inverters or buffers to the register
      for {set depth 0} {$depth < 3} {incr depth} {
        set name [[$cell getMaster] getName]
        if {[regexp {^(SDF|DFF)} $name]} {
          lappend cells $cell
          break
        }
        if {![regexp {^(INV|BUF)} $name] || [llength [[[$cell findITerm Y] getNet] getITerms]] != 2} {
          set cells {}
          break
        }
        lappend cells $cell
        set input [[$cell findITerm A] getNet]
        if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} {
          set cells {}
          break
        }
        set cell [[$input getFirstOutput] getInst]
      }
      if {[llength $cells] < 1 || ![string match u_hub/* [[lindex $cells end] getName]]} continue
      if {![regexp {^(SDF|DFF)} [[[lindex $cells end] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      lappend chains [list $west $pin_x $cells $pin_y]
    }
  }
  return $chains
}

proc move_leg_registers_to_pins {} {
  set tolerance [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set chains [hub_leg_cells]
  set moved 0
  foreach chain $chains {
    lassign $chain west pin_x cells
    # cells from the pin outward: inverters first, the register last
    set width 0
    foreach cell $cells {
      incr width [[$cell getMaster] getWidth]
    }
    lassign [[lindex $cells end] getLocation] x y
    set beyond 0
    foreach cell $cells {
      set box [$cell getBBox]
      set beyond [expr {max($beyond, $west ? [$box xMax] - $pin_x : $pin_x - [$box xMin])}]
    }
    if {$beyond <= $tolerance} continue
    set edge [expr {$west ? $pin_x - $width : $pin_x}]
    # from west to east: at a west partition the register, then its inverters up
    # to the pin; at an east partition the inverters from the pin, then the register
    foreach cell [expr {$west ? [lreverse $cells] : $cells}] {
      $cell setLocation [expr {int($edge)}] $y
      set edge [expr {$edge + [[$cell getMaster] getWidth]}]
    }
    incr moved
  }
  utl::info FLW 746 "$moved of [llength $chains] hub leg registers moved back to their partition pins."
}
move_leg_registers_to_pins

# hub leg rows
# Global placement stacks each partition's leg registers and their inverters in
# the channel rows next to its pins: at b7481dd the rows at y = 148, 149 and
# 154 um were 92% to 96% full from x = 254 to 290 um, with 575 to 597 signal
# pins each, against 61% to 80% in the channel's middle rows, and the detailed
# route stalled there on shorts and spacing between the note-data wires and the
# legs' pins. Each partition's legs, in the order of their pins along the edge,
# are dealt in turn to the rows of the channel's half next to that partition,
# keeping their x, so that neighbouring legs sit in different rows. Only their
# rows change, so the channel's east-west wires stay as they were: padding the
# channel's cells (1e2a5f2) and moving the legs' sources to the hub (d175aed)
# changed where cells sat along the channel, and the global route then detoured
# the brick bus around the partitions.
proc spread_leg_rows {} {
  set block [ord::get_db_block]
  set channel_south [[[$block findInst u_core0] getBBox] yMax]
  set channel_north [[[$block findInst u_core2] getBBox] yMin]
  set middle [expr {($channel_south + $channel_north) / 2}]
  set south_rows {}
  set north_rows {}
  # only rows that run the whole channel: short rows of it lie at the hub's column
  # and in the west strip, not under the legs
  set reach [expr {100 * [$block getDbUnitsPerMicron]}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $channel_south || [$box yMax] > $channel_north} continue
    if {[$box xMax] - [$box xMin] < $reach} continue
    if {[$box yMax] <= $middle} {
      lappend south_rows [$box yMin]
    } elseif {[$box yMin] >= $middle} {
      lappend north_rows [$box yMin]
    }
  }
  set south_rows [lsort -integer -decreasing -unique $south_rows]
  set north_rows [lsort -integer -increasing -unique $north_rows]
  set groups [dict create]
  foreach chain [hub_leg_cells] {
    lassign $chain west pin_x cells pin_y
    set side [expr {$pin_y < $middle ? "south" : "north"}]
    dict lappend groups "$west $side" [list $pin_x $cells]
  }
  set moved 0
  dict for {key chains} $groups {
    lassign $key west side
    set rows [expr {$side eq "south" ? $south_rows : $north_rows}]
    set index 0
    foreach chain [lsort -integer -index 0 $chains] {
      set y [lindex $rows [expr {$index % [llength $rows]}]]
      foreach cell [lindex $chain 1] {
        lassign [$cell getLocation] x old_y
        $cell setLocation $x $y
      }
      incr index
      incr moved
    }
  }
  utl::info FLW 747 "$moved hub leg chains dealt to [llength $south_rows] and [llength $north_rows] rows of the channel's halves."
}
spread_leg_rows

write_db $::env(TOP_BUILD)/global_place.odb
