# Scan chain reordering after the clock trees are built.
#
# The chains are stitched after global placement by location alone
# (scan_stitch.tcl), before any clock tree exists, so consecutive flops of a
# chain often hang on different leaves. A shift path from a flop on an early
# leaf to one on a late leaf needs hold delay: after the global-route stage
# of the flow of 358673f, 3,686 of the top's 4,320 hold cells drove scan
# inputs, 454 of them the hub leg registers' SI pins in the horizontal
# channel, where they were 115 of the 598 cells at x = 262 to 276 um, the
# slice where that flow's detailed route stalled (2,213 violations after
# iteration 8). One such path from u_hub/bk_data[75] (leaf 6, 325.7 ps at FF) to
# u_hub/bk_data[588] (leaf 21, 379.9 ps) had no slack without its HB4xp67.
#
# Each chain keeps its flops, its ports and its length, so its inversion count
# is unchanged, and only the order inside a window of consecutive flops moves:
# the chain still runs out from its port and back as it was stitched. Inside a
# window the chain is a nearest-first path that counts a step to a flop whose
# clock arrives later as longer, by lambda um a ps, so that shift paths mostly
# stay on one leaf or launch from a later one. On the trees of 358673f, chain
# 8 (4,827 flops) had 27.2 mm of flop-to-flop distance, and 601 shift paths
# captured more than 5 ps after they launched, by 12,017 ps in all. Windows of
# 512 at 3 um a ps gave 23.7 mm, 95 paths and 1,180 ps. A first version that
# grouped each window of 32 by leaf, latest leaf first, gave 141 paths but
# 56.6 mm: the chain crossed its window once a leaf, and the top's wire grew
# from 664.9 to 717.8 mm (placement estimate), with 43,521 violations after the
# first pass of the detailed route against 37,949.

# the flop whose scan input a net reaches, through buffers only, or the chain's
# output buffer. The placement repair buffers a long shift hop: with the placement
# of 0.80 density, chain 8 ran from u_annotate/u_descriptors/write_ptr[0] beside
# the hub (395, 154 um) to u_propagate/u_means/entry[2314] (100, 8 um) through
# nine buffers, one more than the eight that this walk first followed.
proc scan_next_flop {net out_buffer depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {$inst eq $out_buffer} {
      return $inst
    }
  }
  if {$depth >= 32} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set next [scan_next_flop [[$inst findITerm Y] getNet] $out_buffer [expr {$depth + 1}]]
      if {$next ne ""} {
        lappend ::scan_path_buffers $inst
        return $next
      }
    }
  }
  return ""
}

# the flops of a chain in shift order, from its input buffer to its output buffer
proc scan_chain_flops {index} {
  set block [ord::get_db_block]
  set in_buffer [$block findInst scan_in_${index}_buffer]
  set out_buffer [$block findInst scan_out_${index}_buffer]
  if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
    error "scan chain $index has no port buffers"
  }
  set flops {}
  set net [[$in_buffer findITerm Y] getNet]
  while {1} {
    set next [scan_next_flop $net $out_buffer 0]
    if {$next eq ""} {
      error "scan chain $index breaks after [llength $flops] flops at net [$net getName]"
    }
    if {$next eq $out_buffer} break
    lappend flops $next
    if {[llength $flops] > 100000} {
      error "scan chain $index does not end"
    }
    set net [[$next findITerm QN] getNet]
  }
  return $flops
}

# slow-corner clock arrival of a flop's clock pin, in ps
proc scan_clock_arrival {inst} {
  set pin [sta::find_pin [$inst getName]/CLK]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[tcl::mathfunc::max {*}[dict values [lindex [dict values $times] 0]]] * 1e12}]
}

# The window's flops in a nearest-first path from (x, y), where a flop whose
# clock arrives more than 2 ps after the current flop's counts as farther by
# lambda um a ps. The path therefore stays on a leaf, or steps to an earlier
# one, unless a later leaf is much nearer.
proc scan_reorder_window {flops x y arrival lambda} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set left {}
  foreach inst $flops {
    lassign [$inst getLocation] fx fy
    lappend left [list $inst [scan_clock_arrival $inst] [expr {$fx / double($dbu)}] [expr {$fy / double($dbu)}]]
  }
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set ordered {}
  while {[llength $left]} {
    set best 0
    set lowest inf
    set i 0
    foreach entry $left {
      lassign $entry inst time fx fy
      set cost [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$arrival ne ""} {
        set cost [expr {$cost + $lambda * max(0.0, $time - $arrival - 2.0)}]
      }
      if {$cost < $lowest} {
        set lowest $cost
        set best $i
      }
      incr i
    }
    lassign [lindex $left $best] inst arrival x y
    set left [lreplace $left $best $best]
    lappend ordered $inst
  }
  return $ordered
}

proc scan_reorder_chains {chains window lambda} {
  set block [ord::get_db_block]
  sta::worst_slack_cmd max
  set ::scan_path_buffers {}
  set moved 0
  set total 0
  set lengths {}
  foreach index $chains {
    set flops [scan_chain_flops $index]
    set in_buffer [$block findInst scan_in_${index}_buffer]
    set out_buffer [$block findInst scan_out_${index}_buffer]
    lassign [$in_buffer getLocation] x y
    set arrival ""
    set order {}
    for {set first 0} {$first < [llength $flops]} {incr first $window} {
      set part [scan_reorder_window [lrange $flops $first [expr {$first + $window - 1}]] $x $y $arrival $lambda]
      lappend order {*}$part
      lassign [[lindex $part end] getLocation] x y
      set arrival [scan_clock_arrival [lindex $part end]]
    }
    if {[llength [lsort -unique $order]] != [llength $flops]} {
      error "scan chain $index: reordering lost flops"
    }
    foreach old $flops new $order {
      if {$old ne $new} {
        incr moved
      }
    }
    incr total [llength $flops]
    lappend lengths [llength $flops]
    set previous [[$in_buffer findITerm Y] getNet]
    foreach inst $order {
      set shift_in [$inst findITerm SI]
      $shift_in disconnect
      $shift_in connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set last [$out_buffer findITerm A]
    $last disconnect
    $last connect $previous
  }
  # buffers that served only the old shift paths, the last of a string first
  set removed 0
  set left [lsort -unique $::scan_path_buffers]
  set found 1
  while {$found} {
    set found 0
    set kept {}
    foreach inst $left {
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
    set left $kept
  }
  # every chain traces again, with the same flops
  foreach index $chains length $lengths {
    if {[llength [scan_chain_flops $index]] != $length} {
      error "scan chain $index changed its length"
    }
  }
  utl::info FLW 762 "scan chains $chains reordered in windows of $window, $lambda um a ps of later clock:\
    $moved of $total flops moved, $removed shift-path buffers removed."
}
