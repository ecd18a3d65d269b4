# ECO stage, last step: the threshold swaps that eco_route.tcl chose on the
# extraction of its route are applied to the routed database, as read from
# the router, and the result is written. No extraction runs in this session,
# since extract_parasitics rewrites the wires that it reads.
set round $::env(ECO_ROUND)
set tag [expr {$round == 1 ? "eco" : "eco$round"}]
read_db $::env(TOP_BUILD)/${tag}_routed.odb
set block [ord::get_db_block]
set list [open $::env(TOP_BUILD)/${tag}_swaps.txt]
set count 0
while {[gets $list line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "swap $line: no such instance or master"
  }
  $inst swapMaster $master
  incr count
}
close $list
utl::info FLW 766 "$count threshold swaps applied to the routed database."
write_db $::env(TOP_BUILD)/$tag.odb
