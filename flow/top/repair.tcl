source $::env(TOP_ROOT)/flow/top/load.tcl
load_stage $::env(TOP_BUILD)/detail_place.odb

set_dont_use $::env(TOP_DONT_USE)
estimate_parasitics -placement

buffer_ports
repair_design

repair_timing -setup -setup_margin 10 -repair_tns 100

# A repair buffer on a net across a partition is put at its Steiner point over the
# block, up to 71 um from the nearest row, beyond the legalizer's default search.
detailed_placement -max_displacement {100 100}
check_placement -verbose
estimate_parasitics -placement

# functional mode as signed off, with scan_en low
set_case_analysis 0 [get_ports scan_en]

file mkdir $::env(TOP_BUILD)/reports
set report [open $::env(TOP_BUILD)/reports/repair.rpt w]
set cells 0
set fast 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr fast
  }
}
puts $report "cells $cells, SLVT $fast ([format %.1f [expr {100.0 * $fast / $cells}]]%)"
puts $report "worst setup slack [format %.1f [sta::worst_slack -max]] ps"
puts $report "total negative slack [format %.1f [sta::total_negative_slack -max]] ps"
close $report
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $::env(TOP_BUILD)/reports/repair.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(TOP_BUILD)/reports/repair.rpt
report_design_area >> $::env(TOP_BUILD)/reports/repair.rpt

write_db $::env(TOP_BUILD)/repair.odb
