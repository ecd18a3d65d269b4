source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

set insertion_limit {clk 595.0 clk_lite 714.0}
set skew_limit 100.0

# Port registers of a partition: a register whose data pin an input reaches,
# or whose output reaches an output, through combinational logic. scan_en is
# left out, because it reaches every scan flop and is held low in this mode.
proc port_registers {core} {
  set found [dict create]
  foreach pin [get_pins $core/*] {
    if {[get_name $pin] in {clk scan_en}} continue
    if {[get_property $pin direction] eq "input"} {
      foreach endpoint [get_fanout -from $pin -endpoints_only -flat] {
        foreach clock_pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $endpoint]] {
          if {[get_property $clock_pin is_register_clock] && [string match $core/* [get_full_name $clock_pin]]} {
            dict set found [get_full_name $clock_pin] $clock_pin
          }
        }
      }
    } else {
      foreach start [get_fanin -to $pin -startpoints_only -flat] {
        if {[get_property $start is_register_clock] && [string match $core/* [get_full_name $start]]} {
          dict set found [get_full_name $start] $start
        }
      }
    }
  }
  return [dict values $found]
}

set groups [dict create]
foreach core $cores {
  dict set groups clk "$core port registers" [port_registers $core]
}
foreach clock {clk clk_lite} {
  dict set groups $clock "top registers" [dict get $clock_pins "$clock top"]
}
set macro_pins {}
foreach macro [get_cells -quiet -filter "ref_name =~ fakeram7_*" *] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_name $pin] eq "clk"} {
      lappend macro_pins $pin
    }
  }
}
dict set groups clk "top macros" $macro_pins

set report [open $reports/clock_latency_$corner.rpt w]
set spread [dict create]
dict for {clock clock_groups} $groups {
  set limit [dict get $insertion_limit $clock]
  set all {}
  dict for {group pins} $clock_groups {
    set latencies {}
    set missing {}
    foreach pin $pins {
      set value [latency $pin]
      if {$value eq ""} {
        lappend missing [get_full_name $pin]
        continue
      }
      lappend latencies $value
      puts $report [format {%-8s %-24s %8.1f %s} $clock $group $value [get_full_name $pin]]
    }
    set item "$clock $group $corner"
    if {![llength $pins] || [llength $missing]} {
      verdict 0 $item "[llength $pins] clock pins, [llength $missing] without a clock arrival [lrange $missing 0 2]"
      continue
    }
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    verdict [expr {$high <= $limit && $high - $low <= $skew_limit}] $item \
      [format {%d pins, latency min %.1f mean %.1f max %.1f ps, skew %.1f ps} \
        [llength $latencies] $low [mean $latencies] $high [expr {$high - $low}]]
    lappend all {*}$latencies
  }
  if {![llength $all]} continue
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  verdict [expr {$high <= $limit}] "$clock insertion delay $corner" [format {%.1f ps, at most %.0f} $high $limit]
  verdict [expr {$high - $low <= $skew_limit}] "$clock skew across groups $corner" \
    [format {%.1f ps, at most %.0f} [expr {$high - $low}] $skew_limit]
  dict set spread $clock [list $low $high]
}
close $report

# clk and clk_lite are timed as one synchronous system, so the lite registers
# and the top's clk registers share one skew budget
lassign [dict get $spread clk] clk_low clk_high
lassign [dict get $spread clk_lite] lite_low lite_high
set low [expr {min($clk_low, $lite_low)}]
set high [expr {max($clk_high, $lite_high)}]
verdict [expr {$high - $low <= $skew_limit}] "clk and clk_lite skew $corner" \
  [format {%.1f ps, at most %.0f (clk %.1f to %.1f ps, clk_lite %.1f to %.1f ps)} \
    [expr {$high - $low}] $skew_limit $clk_low $clk_high $lite_low $lite_high]

finish "CLOCK LATENCY $corner"
