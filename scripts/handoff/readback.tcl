source $::env(HANDOFF_ROOT)/flow/common/kit.tcl
set failures 0

proc verdict {ok item detail} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $item: $detail"
  if {!$ok} {
    incr failures
  }
}

read_lef $kit_platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $kit_platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# abstracts and timing models of each level, every pin in both
foreach level {vre_raycore vre_top} {
  set lef $::env(HANDOFF_BUILD)/$level/$level.lef
  if {[catch {read_lef -library $lef} message]} {
    verdict 0 "lef $level" $message
    continue
  }
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    verdict 0 "lef $level" "$lef defines no macro $level"
    continue
  }
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend lef_pins [$mterm getName]
    }
  }
  set lef_pins [lsort $lef_pins]
  verdict [llength $lef_pins] "lef $level" [format {%.3f x %.3f um, %d signal pins} \
    [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}] [llength $lef_pins]]

  foreach corner {SS TT FF} {
    set lib $::env(HANDOFF_BUILD)/$level/${level}_$corner.lib
    if {[catch {read_liberty $lib} message]} {
      verdict 0 "liberty $level $corner" $message
      continue
    }
    set cell [get_lib_cells -quiet ${level}_$corner/$level]
    if {![llength $cell]} {
      verdict 0 "liberty $level $corner" "$lib has no cell $level"
      continue
    }
    # the timing model lists each bus and its bits, and the supplies
    set names [lmap port [get_lib_pins -of_objects $cell] {get_name $port}]
    set lib_pins {}
    foreach name $names {
      if {$name in {VDD VSS} || [lsearch -glob $names "$name\\\[*"] >= 0} continue
      lappend lib_pins $name
    }
    set lib_pins [lsort $lib_pins]
    set only_lef [lmap pin $lef_pins {expr {$pin in $lib_pins ? [continue] : $pin}}]
    set only_lib [lmap pin $lib_pins {expr {$pin in $lef_pins ? [continue] : $pin}}]
    set detail "[llength $lib_pins] pins"
    if {[llength $only_lef]} {
      append detail ", [llength $only_lef] only in the abstract ([lrange $only_lef 0 2])"
    }
    if {[llength $only_lib]} {
      append detail ", [llength $only_lib] only in the timing model ([lrange $only_lib 0 2])"
    }
    verdict [expr {![llength $only_lef] && ![llength $only_lib]}] "liberty $level $corner" $detail
  }
}

if {$failures} {
  puts "READBACK FAILED: $failures items"
  exit 1
}
puts "READBACK PASSED"
