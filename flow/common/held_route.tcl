# Route a few nets of a routed block with every other wire held as it is.
#
# The detailed router, run on a routed database, re-checks the whole block and
# routes again wherever its passes find a violation: on the partition of 5a9d4f1
# one split net took 25 minutes a pass and still had 505 violations in the second.
# Here the block is read from its DEF in a session of its own, every routed net
# but those to route becomes a special net with its shapes as special wires, so
# that the routers take them as fixed, and only the listed nets are routed. The
# block is written as a DEF, from which the ECO copies the listed nets' wires into
# its own database (flow/common/def_wires.tcl).
#
# The router does not apply the corner-spacing rule between its wires and special
# wires: on the partition of 5a9d4f1 its checker found no marker in this
# session's DEF where the same shapes, read as ordinary nets, gave four
# (drt::check_drc over the same box). Nets named in HELD_KEEP therefore stay
# ordinary nets with their wires, which the router sees in full and may route
# again.
#
# Environment: HELD_DEF, the block's DEF with the listed nets unrouted;
# HELD_NETS, a file with the names of the nets to route; HELD_KEEP (optional), a
# file with the names of routed nets to keep as ordinary nets; HELD_OUT, the DEF
# written after the route; HELD_DRC, the router's violation report; HELD_MACROS,
# the block's macros (read_def_block); HELD_LAYERS (optional), the signal and
# clock layer ranges.

source flow/common/def_block.tcl

set_thread_count 8
read_def_block $::env(HELD_DEF) $::env(HELD_MACROS)

set block [ord::get_db_block]
set fh [open $::env(HELD_NETS)]
set route [split [string trim [read $fh]] "\n"]
close $fh
foreach name $route {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name to route is not in the DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "net $name to route still has wires"
  }
}

set keep {}
if {[info exists ::env(HELD_KEEP)] && [file exists $::env(HELD_KEEP)]} {
  set fh [open $::env(HELD_KEEP)]
  set keep [split [string trim [read $fh]] "\n"]
  close $fh
}
foreach name $keep {
  if {[$block findNet $name] eq "NULL"} {
    error "net $name to keep is not in the DEF"
  }
}

# held nets: each wire shape becomes a special box on the same net
set held 0
set boxes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net getName] in $route || [$net getName] in $keep} continue
  set swire [odb::dbSWire_create $net ROUTED]
  set itr [odb::dbWirePathItr]
  $itr begin $wire
  set path [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $shape]} {
      set s [$shape cget -shape]
      if {[$s isVia]} {
        set point [$shape cget -point]
        set tech_via [$s getTechVia]
        if {$tech_via ne "NULL"} {
          odb::dbSBox_create $swire $tech_via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$s getVia] [$point getX] [$point getY] NONE
        }
      } else {
        odb::dbSBox_create $swire [$s getTechLayer] [$s xMin] [$s yMin] [$s xMax] [$s yMax] NONE
      }
      incr boxes
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 770 "$held nets held as $boxes special shapes, [llength $keep] kept as ordinary nets, [llength $route] nets to route."

set layers {M2-M6 M4-M6}
if {[info exists ::env(HELD_LAYERS)] && $::env(HELD_LAYERS) ne ""} {
  set layers $::env(HELD_LAYERS)
}
set_routing_layers -signal [lindex $layers 0] -clock [lindex $layers 1]
global_route -verbose
# a short against a held wire does not clear however long the router runs: on the
# partition one M2 short stayed from the fifth pass to the tenth, 90 s a pass
set iterations [expr {[info exists ::env(HELD_ITERATIONS)] ? $::env(HELD_ITERATIONS) : 12}]
detailed_route -output_drc $::env(HELD_DRC) -verbose 1 -droute_end_iter $iterations
set violations [detailed_route_num_drvs]
if {$violations} {
  error "the held route left $violations violations, listed in $::env(HELD_DRC)"
}

write_def $::env(HELD_OUT)
utl::info FLW 771 "[llength $route] nets routed beside [llength $keep] ordinary nets with every other wire held, written to $::env(HELD_OUT)."
