# ECO stage, second half: the repaired top is routed again from a new global
# route, with the settings of the route stages (global_route.tcl,
# detail_route.tcl). The ECO of 4bfb975 kept every wire but those of the 1,240
# nets that its repair changed, in the session that had extracted them: the
# detailed router read those wires back with zero-length segments ("bp.y() >=
# ep.y()"), found 14,186 nets whose guides missed their pins and 1,089 broken
# nets, and crashed after 34 minutes (exit 139). extract_parasitics rewrites
# the wires that it reads (eco_route.tcl). A route of every net along new
# guides takes about as long as the first detailed route (1 h at 12 threads)
# and starts from nothing that the router has to read back.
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
