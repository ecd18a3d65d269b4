source $::env(TOP_ROOT)/flow/common/kit.tcl

set_thread_count 4
read_kit_liberty SS {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $::env(RAYCORE_PLACED)
read_sdc $::env(TOP_ROOT)/constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(TOP_STAND_IN)/vre_raycore.lef
set library $::env(TOP_STAND_IN)/vre_raycore_SS.lib
write_timing_model -library_name vre_raycore_SS -cell_name vre_raycore $library

# The placed partition has no clock tree yet, and its unbuffered clock net
# gives clock-tree arcs of several ns. They are dropped, so the top sees the
# partition's registers at an ideal clock.
set file [open $library]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
foreach line $lines {
  if {$line eq "      timing() \{"} {
    set group [list $line]
  } elseif {[llength $group]} {
    lappend group $line
    if {$line eq "      \}"} {
      if {![string match *_clock_tree_path* [join $group]]} {
        lappend kept {*}$group
      }
      set group {}
    }
  } else {
    lappend kept $line
  }
}
set file [open $library w]
puts -nonewline $file [join $kept "\n"]
close $file
