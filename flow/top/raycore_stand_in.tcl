source $::env(TOP_ROOT)/flow/common/kit.tcl
set corner $::env(CORNER)

read_kit_liberty $corner {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128}
read_db $::env(RAYCORE_SOURCE)
set ::env(VIEWS_WITHOUT_DRIVERS) 1
read_sdc $::env(TOP_ROOT)/constraints/vre_raycore.func.sdc
source $kit_platform/setRC.tcl
set block [ord::get_db_block]
set clock_sinks [llength [[[$block findBTerm clk] getNet] getITerms]]
if {$clock_sinks < 100} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

set library $::env(TOP_STAND_IN)/vre_raycore_$corner.lib
write_timing_model -library_name vre_raycore_$corner -cell_name vre_raycore $library
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(TOP_STAND_IN)/vre_raycore.lef
}
# openroad refuses a return outside a procedure in its main script
if {$clock_sinks < 100} {
  exit
}

# Before its tree the partition's clock port drives every register. That net
# gives clock-tree arcs of several ns and a pin capacitance of several pF, so
# the arcs are dropped and the pin takes the input of the clock buffer that
# the tree will put there. The top then sees the partition's registers at an
# ideal clock.
set root_capacitance [get_property [lindex [get_lib_pins */BUFx12f_ASAP7_75t_L/A] 0] capacitance]
set file [open $library]
set lines [split [read $file] "\n"]
close $file
set kept {}
set group {}
set pin ""
foreach line $lines {
  regexp {^    pin\("([^"]+)"\)} $line -> pin
  if {$pin eq "clk" && [regexp {^      capacitance : } $line]} {
    lappend kept "      capacitance : $root_capacitance;"
  } elseif {$line eq "      timing() \{"} {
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
