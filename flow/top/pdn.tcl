source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/scan_swap.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# partition middles
set partition [[ord::get_db] findMaster vre_raycore]
set partition_width [expr {[$partition getWidth] / double($dbu)}]
set middles {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] eq $partition} {
    set box [$inst getBBox]
    lappend middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  }
}
set middles [lsort -real -unique $middles]

# Bump columns stand 1/8 of the partition spacing apart, so that a column runs over
# the middle of every partition, where sign-off draws a partition's current. Rows are
# 25 um apart and the rails alternate like a checkerboard. A VDD and a VSS strap on M9
# pass under every column 2 um either side of its centre.
set bump_pitch_x [expr {([lindex $middles end] - [lindex $middles 0]) / 8.0}]
set bump_pitch_y 25.0
set bump_x [expr {[lindex $middles 0] - floor(([lindex $middles 0] - 8.0) / $bump_pitch_x) * $bump_pitch_x}]
set bump_y 12.5

# standard cell rows and top straps
define_pdn_grid -name top -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The VSS strap on M5 stands half a pitch from the VDD strap (2.688 um, 56 M5
# tracks), not beside it. Each M5 strap drops a via stack to every rail of its
# net, and each stack's M4 pad overlaps the two M4 tracks beside its rail. With
# the two straps 0.192 um apart, every rail of the 12 um channel had a pad at
# each strap pair, which left 159 of the channel's 248 M4 tracks there, and the
# detailed route of b4961e2 stalled at 1,210 violations in the hub's channel,
# 52% of them within 0.9 um of a strap pair (a third of the channel's length).
# Apart, each strap blocks the tracks of half the rails (203 tracks left), and
# every rail is still fed every 5.4 um. On the same placement and trees, the
# detailed route's violations after iteration 3 fell from 2,042 to 1,793, and at
# x = 260 to 270 um from 1,195 to 1,063.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.568 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.768 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.525 -pitch 6.25 \
  -offset [expr {$bump_y - 2.0 - $core_y}] -extend_to_boundary
foreach net {VDD VSS} side {-2.0 2.0} {
  add_pdn_stripe -grid top -layer M9 -nets $net -width 1.6 -pitch $bump_pitch_x \
    -offset [expr {$bump_x + $side - $core_x}] -extend_to_boundary
}
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# wider cut pitches keep the V6 and V8 arrays inside the deck's spacing rules
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions, supply pins on M6
# The M7 pairs repeat at the pitch of the partition's own straps, one pair with VDD
# west and VSS east of the middle of its pins. That middle lies 16 nm further east in
# the mirrored copies, so they get a grid of their own.
set pin_box [lindex [[lindex [[$partition findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set strap_pitch 5.4
foreach name {partition partition_mirrored} orient {{R0 MX} {MY R180}} \
    middle [list $pin_middle [expr {$partition_width - $pin_middle}]] {
  define_pdn_grid -macro -cells vre_raycore -orient $orient -name $name -halo {1 1 1 1}
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {fmod($middle - (0.544 + 0.072) / 2, $strap_pitch)}] -starts_with POWER
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

# slice macros, supply pins on M4
define_pdn_grid -macro -cells fakeram7_256x256 -name slice -halo {2 2 2 2}
add_pdn_connect -grid slice -layers {M4 M5}

pdngen
check_supplies

# Bump feed points for the IR drop analysis, written as the [power] table of
# the sign-off configuration. A bump's 16 um pad sits above both straps of its
# column and is joined by vias to its own rail's strap only, so each bump feeds
# that strap at points 2 um apart along the pad.
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]
set pad 16.0
set points [dict create VDD {} VSS {}]
for {set i 0} {$bump_x + $i * $bump_pitch_x + $pad / 2 < $width} {incr i} {
  for {set j 0} {$bump_y + $j * $bump_pitch_y + $pad / 2 < $height} {incr j} {
    set net [expr {($i + $j) % 2 ? "VSS" : "VDD"}]
    set x [expr {$bump_x + $i * $bump_pitch_x + ($net eq "VDD" ? -2.0 : 2.0)}]
    set centre [expr {$bump_y + $j * $bump_pitch_y}]
    for {set along [expr {-$pad / 2}]} {$along <= $pad / 2} {set along [expr {$along + 2.0}]} {
      dict lappend points $net [format {["M9", %.3f, %.3f]} $x [expr {$centre + $along}]]
    }
  }
}
set sources [open $::env(TOP_BUILD)/power_sources.toml w]
puts $sources {[power]}
dict for {net list} $points {
  puts $sources "sources.$net = \[[join $list {, }]\]"
}
close $sources

write_db $::env(TOP_BUILD)/pdn.odb
