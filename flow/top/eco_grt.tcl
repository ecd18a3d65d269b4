# ECO stage, second half: the repaired top is routed again from a new global
# route, with the settings of the route stages (global_route.tcl,
# detail_route.tcl). The route of 4bfb975 kept every wire but those of the
# 1,240 nets that its repair changed, in a new session: the detailed router
# read those wires back with zero-length segments ("bp.y() >= ep.y()"), found
# 14,186 nets whose guides missed their pins and 1,089 broken nets, and
# crashed after 34 minutes (exit 139). A route of every net along new guides
# takes about as long as the first detailed route (1 h at 12 threads) and
# starts from nothing that the router has to read back.
#
# Round 1 (f34d637) ran this and the detailed route in one session. The router
# reported 0 violations, but signoff's routing check on its final database
# found 38,189 (corner spacing on M2 to M5, and more), and the router's checker
# finds 28,138 in a 20 x 15 um window of the hub where the route stage's
# database, whose global and detailed routes ran in sessions of their own,
# has 1: among them vias of signal nets on the VSS rails of M2. The cause is
# not traced. The route stages, whose global and detailed routes run in
# sessions of their own, gave a clean database, so later rounds route globally
# in a session of their own too (eco_global_route.tcl).
proc route_globally_anew {reports tag} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  utl::info FLW 763 "$destroyed routed nets cleared for the ECO's route."
  pin_access
  global_route -congestion_iterations 50 -congestion_report_file $reports/congestion_$tag.rpt -verbose
}
