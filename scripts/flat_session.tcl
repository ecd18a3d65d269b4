set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0

proc verdict {ok item detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

proc finish {name} {
  global failures
  if {$failures} {
    puts "$name FAILED: $failures items"
    exit 1
  }
  puts "$name PASSED"
}

set cores {u_core0 u_core1 u_core2 u_core3}
set corner [expr {[info exists ::env(FLAT_CORNER)] ? $::env(FLAT_CORNER) : "SS"}]
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "$root/build/scripts"}]
file mkdir $reports

# inputs
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_RAYCORE_NETLIST FLAT_TOP_SPEF FLAT_RAYCORE_SPEF FLAT_BOUNDARY_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    verdict 0 "input $name" "[expr {[info exists ::env($name)] ? $::env($name) : {not set}}] is missing"
  } else {
    dict set inputs $name $::env($name)
  }
}
if {$corner ni {SS FF}} {
  verdict 0 "corner" "$corner is neither SS nor FF"
}
if {$failures} {
  finish "FLAT $corner"
}

# libraries of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
# the kit's own suppression: a Liberty timing group on an output pin
suppress_msg 1212
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
}
# the SRAM views are typical only and serve every corner
foreach macro {fakeram7_256x256 fakeregfile_128x64 fakeregfile_64x64 fakeram_256x128} {
  read_liberty $lib_dir/$macro.lib
}

# The partition's Liberty model is not read, so the instances link to its
# routed netlist.
read_verilog [dict get $inputs FLAT_RAYCORE_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
link_design -no_black_boxes vre_top
foreach core $cores {
  set cell [get_cells -quiet $core]
  if {![llength $cell] || ![get_property $cell is_hierarchical]} {
    verdict 0 "netlist" "$core is not a hierarchical instance of vre_raycore"
  }
}

# parasitics
read_spef [dict get $inputs FLAT_TOP_SPEF]
foreach core $cores {
  read_spef -path $core [dict get $inputs FLAT_RAYCORE_SPEF]
}
# nets across the partition pins, joined from both levels by stitch_spef.py
read_spef [dict get $inputs FLAT_BOUNDARY_SPEF]

# functional mode, scan_en low
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
read_sdc $root/constraints/vre_top.func.sdc
set_propagated_clock [all_clocks]

# The top's constraints derate only the slice memories. The partition's
# register files have a typical view too and take the same 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# A driver without parasitics is accepted only where its net has no load.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial 0
set partial_names {}
regexp {Found (\d+) partially unannotated drivers\.\n(.*)$} $annotation -> partial partial_names
set partial_names [lmap name [lrange [split [string trim $partial_names] \n] 0 2] {string trim $name}]
set partial_names [expr {[llength $partial_names] ? " ([join $partial_names {, }])" : ""}]
set missing 0
set floating 0
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)(Found|$)} $annotation] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {$net eq "NULL" || ([llength $net] && [llength [get_pins -quiet -of_objects $net]] <= 1)} {
    incr floating
  } elseif {$name ne ""} {
    incr missing
  }
}
verdict [expr {!$missing && !$partial}] "parasitics $corner" \
  "$missing loaded drivers without parasitics, $partial partly annotated$partial_names, $floating unloaded"

# the registers' clock pins by clock, and each partition's own
set clock_pins [dict create]
foreach clock {clk clk_lite} {
  foreach owner [list top {*}$cores] {
    dict set clock_pins "$clock $owner" {}
  }
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set owner [lindex [split [get_full_name $pin] /] 0]
    if {$owner ni $cores} {
      set owner top
    }
    dict lappend clock_pins "$clock $owner" $pin
  }
}

# Latency of a rising-edge clock pin, midway between its early and late
# arrival as the sign-off counts a mean clock arrival.
proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) == Inf} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
