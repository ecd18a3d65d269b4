source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/backend.tcl
source flow/common/eco_route.tcl
source flow/common/vt_swap.tcl
source flow/common/def_wires.tcl
set build $::env(RAYCORE_BUILD)

set_thread_count 8
read_kit_corners {SS FF} {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $build/routed.odb
set ::clock_tree_built 1
read_sdc_strict constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M4-M6
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
read_spef -corner SS $build/routed.spef
read_spef -corner FF $build/routed.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators

set setup [worst_corner_slack max]
set hold [worst_corner_slack min]
set electrical [electrical_violations]
write_def $build/routed.def

proc keep_routed {build} {
  file copy -force $build/routed.odb $build/final.odb
  file copy -force $build/routed.def $build/final.def
  file copy -force $build/routed.spef $build/final.spef
  exit
}

# the design as it stands, with its own extraction
proc write_final {build} {
  write_db $build/final.odb
  write_def $build/final.def
  extract_parasitics -ext_model_file $::kit_platform/rcx_patterns.rules
  write_spef $build/final.spef
  read_spef -corner SS $build/final.spef
  read_spef -corner FF $build/final.spef
  report_corner_slack
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_vt_share
}

# threshold swaps first, which move no wire. RAYCORE_ECO_SWAPS_ONLY=1 stops there
# whatever is left, writing the routed wires with the swaps alone.
set swaps_only [expr {[info exists ::env(RAYCORE_ECO_SWAPS_ONLY)] && $::env(RAYCORE_ECO_SWAPS_ONLY)}]
if {$setup < 0 && $hold >= 0 && ($electrical == 0 || $swaps_only)} {
  set swapped [swap_setup_paths 8]
  set setup [worst_corner_slack max]
  set hold [worst_corner_slack min]
  utl::info FLW 758 "[llength $swapped] cells swapped to their SLVT twin: setup $setup ps, hold $hold ps."
  if {$setup >= 0 && $hold >= 0 || $swaps_only} {
    if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
      utl::info FLW 761 "The threshold swaps repair the routed design, which is written with no wire changed."
    } else {
      utl::warn FLW 767 "Threshold swaps only (RAYCORE_ECO_SWAPS_ONLY): the design is written with no wire changed and $electrical slew, load or fanout violations left."
    }
    write_final $build
    exit
  }
}

if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
  utl::info FLW 750 "Nothing to repair (setup $setup ps, hold $hold ps, no slew, load or fanout violation), so the routed design is written unchanged."
  keep_routed $build
}
utl::info FLW 753 "Setup $setup ps, hold $hold ps, $electrical slew, load or fanout violations."

# load pins over their slew limit, read from the checker's report as {pin slack}
proc slew_violations {} {
  sta::with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+) \(VIOLATED\)} $line -> pin slack]} {
      lappend pins $pin $slack
    }
  }
  return $pins
}

# Markers of the router's checker that name one of the given nets and another net,
# over the box of the given nets' cells with 2 um around it. Each marker is
# {type {nets} layer}. A marker of one net alone is left out: the routed
# partition holds such markers where no other net is near (the recorded sign-off
# run of fc58219 failed on none of them), and no other net's wires can clear them.
proc route_markers {names report} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set box {}
  foreach name $names {
    foreach iterm [[$block findNet $name] getITerms] {
      set cell [[$iterm getInst] getBBox]
      set corners [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
      if {$box eq ""} {
        set box $corners
      } else {
        lassign $box x1 y1 x2 y2
        set box [list [expr {min($x1, [lindex $corners 0])}] [expr {min($y1, [lindex $corners 1])}] \
          [expr {max($x2, [lindex $corners 2])}] [expr {max($y2, [lindex $corners 3])}]]
      }
    }
  }
  lassign $box x1 y1 x2 y2
  # in a session of its own, from a DEF of the block (flow/common/route_check.tcl)
  set def [file rootname $report].def
  write_def $def
  file delete -force $report
  exec env CHECK_DEF=$def CHECK_OUT=$report \
    CHECK_BOX=[list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
    CHECK_MACROS=[list fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128] \
    openroad -exit -no_init -threads 8 -log [file rootname $report].log flow/common/route_check.tcl >& /dev/null
  file delete -force $def
  if {![file exists $report]} {
    error "the router's checker wrote no report $report"
  }
  set markers {}
  set fh [open $report]
  set text [read $fh]
  close $fh
  set entries [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = [^\n]* on Layer (\S+)} $text]
  # every marker of the report must have been read
  if {[llength $entries] != 4 * [regexp -all {violation type:} $text]} {
    error "markers of $report are not read"
  }
  foreach {match type srcs layer} $entries {
    set nets {}
    foreach {m name} [regexp -all -inline {net:(\S+)} $srcs] {
      if {$name ni $nets} {
        lappend nets $name
      }
    }
    set ours 0
    foreach name $nets {
      if {$name in $names} {
        set ours 1
      }
    }
    if {$ours && [llength $nets] >= 2} {
      lappend markers [list $type $nets $layer]
    }
  }
  return $markers
}

# A net whose loads miss the slew limit is split: the half of its loads farthest
# from the driver move to a new buffer of the driver's own cell, placed at their
# centre. Only that net and the new one are routed again. On the partition of
# 5a9d4f1 the one such net ran 83 loads over 23 um from a BUFx10, and its wire
# alone took the slew from 96 ps to 325 ps, so no threshold swap could meet it.
proc split_slow_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set nets {}
  foreach {pin slack} [slew_violations] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "slew violation at $pin, which is no instance pin of the block"
    }
    dict set nets [[$iterm getNet] getName] [$iterm getNet]
  }
  set inserted {}
  dict for {name net} $nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < 4} {
      error "slew violations on net $name, which has no driver or too few loads to split"
    }
    set origin [[$driver getInst] getLocation]
    set far {}
    foreach iterm $loads {
      set location [[$iterm getInst] getLocation]
      lappend far [list [expr {abs([lindex $location 0] - [lindex $origin 0]) + abs([lindex $location 1] - [lindex $origin 1])}] $iterm]
    }
    set far [lrange [lsort -integer -decreasing -index 0 $far] 0 [expr {[llength $far] / 2 - 1}]]
    set x 0
    set y 0
    set pins {}
    foreach entry $far {
      set iterm [lindex $entry 1]
      set location [[$iterm getInst] getLocation]
      incr x [lindex $location 0]
      incr y [lindex $location 1]
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set count [llength $far]
    set index [llength $inserted]
    set master [[[$driver getInst] getMaster] getName]
    set before [cell_masters]
    insert_buffer -buffer_cell $master -net $name -load_pins [get_pins $pins] \
      -location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]] \
      -buffer_name eco_split_$index -net_name eco_split_net_$index
    # insert_buffer appends a number to the names that it is given
    set added [changed_cells $before]
    if {[llength $added] != 1} {
      error "insert_buffer on net $name added [llength $added] cells"
    }
    lappend inserted {*}$added
    utl::info FLW 762 "Net $name ([llength $loads] loads) split: $count loads moved to [[lindex $added 0] getName] ($master)."
  }
  return $inserted
}

# A routed design that meets hold gets the smallest repair: its slow nets split and
# its setup paths swapped to SLVT twins, so that only the split nets are routed again.
# The full repair below, with repair_design and repair_timing, moved 121 cells on
# the partition of 5a9d4f1, and the route of that stopped at a pin without an
# access point.
if {$hold >= 0} {
  remove_fillers
  # the swaps come before the incremental global route, which would otherwise
  # take each swapped cell's nets as changed and remove their wires (93 nets on
  # the partition of 5a9d4f1)
  set swapped [swap_setup_paths 8]
  set before_nets [net_pins]
  global_route -start_incremental
  set inserted [split_slow_nets]
  utl::info FLW 763 "[llength $inserted] nets split, [llength $swapped] cells swapped to their SLVT twin: setup [worst_corner_slack max] ps, hold [worst_corner_slack min] ps before routing."
  foreach inst $inserted {
    dpl::set_padding_inst $inst 1 1
  }
  place_changed_cells $inserted
  set routed_before [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set routed_before [$net getName] 1
    }
  }
  utl::info FLW 764 "[unroute_changed $inserted $before_nets] nets to route again."
  global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

  # The nets to route: those that lost their wires, and the new ones with pins to join.
  set route {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[dict exists $routed_before [$net getName]] || [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
      lappend route [$net getName]
    }
  }
  # The route itself runs in a session of its own with every other wire held
  # (flow/common/held_route.tcl), and its wires are copied back here. A violation
  # against a held wire cannot clear there, so that wire's net is routed too in
  # the next attempt: on the partition of 5a9d4f1 the new buffer's net kept one M2
  # short against a held net beside the buffer. The router there does not see
  # corner spacing against held wires either, so after each copy the router's
  # checker runs on the block's DEF, where every net is ordinary
  # (flow/common/route_check.tcl), and the other net of each
  # marker beside the copied wires stays an ordinary net with its wires in the
  # next attempt, which routes the listed nets again from scratch.
  set block [ord::get_db_block]
  set keep {}
  for {set attempt 1} {1} {incr attempt} {
    foreach {file names} [list $build/eco_nets.txt $route $build/eco_keep.txt $keep] {
      set fh [open $file w]
      puts $fh [join $names "\n"]
      close $fh
    }
    write_def $build/eco_unrouted.def
    file delete -force $build/logs/eco_held_drc.rpt
    set failed [catch {
      exec env HELD_DEF=$build/eco_unrouted.def HELD_NETS=$build/eco_nets.txt HELD_KEEP=$build/eco_keep.txt \
        HELD_OUT=$build/eco_held.def HELD_DRC=$build/logs/eco_held_drc.rpt \
        HELD_MACROS=[list fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128] \
        openroad -exit -no_init -threads 8 -log $build/logs/eco_held_route_$attempt.log flow/common/held_route.tcl >& /dev/null
    } message]
    if {$failed} {
      set held {}
      if {[file exists $build/logs/eco_held_drc.rpt]} {
        set fh [open $build/logs/eco_held_drc.rpt]
        foreach {match name} [regexp -all -inline {net:(\S+)} [read $fh]] {
          set net [$block findNet $name]
          if {$net ne "NULL" && [$net getWire] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set held [$net getName] $net
          }
        }
        close $fh
      }
      if {$attempt >= 5 || [dict size $held] == 0} {
        utl::warn FLW 765 "The held route of [llength $route] nets failed ($message, $build/logs/eco_held_route_$attempt.log), so the routed design is written unchanged."
        keep_routed $build
      }
      dict for {name net} $held {
        odb::dbWire_destroy [$net getWire]
        lappend route $name
        set keep [lsearch -all -inline -exact -not $keep $name]
      }
      utl::warn FLW 768 "Held route attempt $attempt left violations against [dict size $held] held nets, which are routed as well in the next attempt."
      continue
    }
    foreach name $keep {
      set wire [[$block findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    set segments 0
    set copied [concat $route $keep]
    dict for {name text} [def_net_routes $build/eco_held.def $copied] {
      incr segments [encode_def_route [$block findNet $name] $text]
    }
    utl::info FLW 766 "Wires of [llength $route] routed and [llength $keep] kept nets copied from held route attempt $attempt, $segments segments."
    set markers [route_markers $copied $build/logs/eco_check_$attempt.rpt]
    set others [dict create]
    foreach marker $markers {
      foreach name [lindex $marker 1] {
        if {$name ni $copied && [$block findNet $name] ne "NULL"} {
          dict set others $name 1
        }
      }
    }
    if {[llength $markers] == 0} {
      utl::info FLW 772 "The checker finds no marker between the copied wires and other nets."
      break
    }
    if {$attempt >= 5 || [dict size $others] == 0} {
      utl::warn FLW 773 "[llength $markers] markers between the copied wires and other nets remain after attempt $attempt, listed in $build/logs/eco_check_$attempt.rpt."
      break
    }
    foreach name $route {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    lappend keep {*}[dict keys $others]
    utl::warn FLW 774 "[llength $markers] markers between the copied wires and [dict size $others] other nets after attempt $attempt: those nets stay ordinary in the next attempt."
  }
  place_kit_fillers
  check_placement -verbose
  global_connect
  check_supplies
  write_final $build
  # The split nets' new wires move the slack of the paths through them, so the
  # swaps are run again on the extracted design, which needs no new wire.
  if {[worst_corner_slack max] < 0 && [worst_corner_slack min] >= 0} {
    set swapped [swap_setup_paths 8]
    utl::info FLW 769 "[llength $swapped] more cells swapped to their SLVT twin after the route: setup [worst_corner_slack max] ps, hold [worst_corner_slack min] ps."
    write_db $build/final.odb
    write_def $build/final.def
    report_corner_slack
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  exit
}

# repair on the extracted design
remove_fillers
set before_cells [cell_masters]
set before_nets [net_pins]
global_route -start_incremental
repair_ties
repair_design
repair_timing -setup -setup_margin 0 -skip_buffer_removal
repair_timing -hold -hold_margin 6 -skip_buffer_removal
set changed [changed_cells $before_cells]
# Each added or resized cell keeps a site clear on either side. Abutted against a
# flop, a new hold buffer took the only access point of its scan input, and the
# router stopped (DRT-1231), also with its neighbours' nets routed again.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
place_changed_cells $changed
utl::info FLW 751 "[llength $changed] cells added or resized, [unroute_changed $changed $before_nets] nets to route again."
global_route -end_incremental -congestion_report_file $build/logs/congestion_eco.rpt

# An ECO whose route does not come out clean is dropped, and the routed design
# goes on with the misses that the repair was for. With the flow of f1015b0 the
# route stopped twice with DRT-1231, and the reroute of every signal net then left
# 444 violations, 390 of them between kept clock wires and the rails.
if {[catch {route_eco $build/logs/eco_route_drc.rpt} message]} {
  utl::warn FLW 757 "ECO routing failed ($message), so the routed design is written unchanged."
  keep_routed $build
}
set violations [detailed_route_num_drvs]
if {$violations} {
  utl::warn FLW 752 "ECO routing left $violations violations, listed in $build/logs/eco_route_drc.rpt, so the routed design is written unchanged."
  keep_routed $build
}

place_kit_fillers
check_placement -verbose
global_connect
check_supplies
write_db $build/final.odb
write_def $build/final.def

extract_parasitics -ext_model_file $kit_platform/rcx_patterns.rules
write_spef $build/final.spef
read_spef -corner SS $build/final.spef
read_spef -corner FF $build/final.spef
report_corner_slack
report_check_types -max_slew -max_capacitance -max_fanout -violators
