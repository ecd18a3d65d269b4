set failures 0
set limit 25.0

if {![info exists ::env(VT_SHARE_DATABASES)] || ![llength $::env(VT_SHARE_DATABASES)]} {
  puts "FAIL SLVT share: VT_SHARE_DATABASES names no database"
  exit 1
}

# standard cells by threshold flavour, taps and fill aside
foreach path $::env(VT_SHARE_DATABASES) {
  if {![file readable $path]} {
    puts "FAIL SLVT share: $path is missing"
    incr failures
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set cells 0
  set fast 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isCore] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr fast
    }
  }
  if {!$cells} {
    puts "FAIL [$block getName] SLVT share: no standard cells in $path"
    incr failures
    continue
  }
  set share [expr {100.0 * $fast / $cells}]
  set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failures
  }
  puts [format {%s %s SLVT share: %.1f%% (%d of %d cells), at most %.0f%%} $verdict [$block getName] $share $fast $cells $limit]
  odb::dbDatabase_destroy $db
}

if {$failures} {
  puts "SLVT SHARE CHECK FAILED: $failures items"
  exit 1
}
puts "SLVT SHARE CHECK PASSED"
