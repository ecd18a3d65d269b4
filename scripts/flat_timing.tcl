source [file join [file dirname [file normalize [info script]]] flat_session.tcl]

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# slack
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  verdict [expr {$worst >= 0.0}] "$check $corner" "worst slack [ps $worst] ps, TNS [ps $total] ps"
  foreach path [lrange [find_timing_paths -path_delay $side -group_path_count 5 -sort_by_slack] 0 4] {
    puts [format {INFO worst %s %s: %.1f ps from %s to %s} $check $corner [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}

# The constraints count the top's port delays from the mean over every
# register of the flat design, partitions included.
foreach clock {clk clk_lite} {
  set own {}
  set every {}
  dict for {key pins} $clock_pins {
    if {[lindex $key 0] ne $clock} continue
    foreach pin $pins {
      set value [latency $pin]
      if {$value eq ""} continue
      lappend every $value
      if {[lindex $key 1] eq "top"} {
        lappend own $value
      }
    }
  }
  if {[llength $own]} {
    puts [format {INFO %s mean clock arrival %s: %.1f ps over every register, %.1f ps over the top's own} \
      $clock $corner [mean $every] [mean $own]]
  }
}

set report $reports/flat_timing_$corner.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 >> $report
report_tns -max >> $report
report_tns -min >> $report

# Port budgets are taken from the partition's own constraints, read in a
# second interpreter that records each port delay and ignores the rest.
proc read_budgets {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  set reader [interp create]
  $reader eval {
    proc unknown {args} {
      # a bus subscript such as [*] in a port name, as the timer reads it
      if {[llength $args] == 1 && [regexp {^(\*|\d+(:\d+)?)$} [lindex $args 0]]} {
        return "\[[lindex $args 0]\]"
      }
      return ""
    }
    proc source {args} {}
    proc at_mean_arrival {clock} { return [list -clock $clock] }
    proc get_ports {args} { return [lindex $args 0] }
  }
  set ::budgets {}
  foreach {command direction} {set_input_delay input set_output_delay output} {
    $reader alias $command record_budget $direction
  }
  $reader eval $text
  interp delete $reader
  return $::budgets
}

proc record_budget {direction args} {
  set side ""
  set value ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    if {$word in {-max -min}} {
      set side [string range $word 1 end]
    } elseif {$word in {-clock -reference_pin -clock_fall -add_delay -rise -fall -network_latency_included -source_latency_included}} {
      if {$word in {-clock -reference_pin}} {
        incr index
      }
    } else {
      set value $word
    }
  }
  if {$side eq "" || ![string is double -strict $value]} {
    error "unreadable port delay: $args"
  }
  lappend ::budgets [list $direction $side $value [lindex $args end]]
}

# A budget pattern matches a port as get_ports does, with brackets literal.
proc port_budget {budgets direction side port} {
  set found ""
  foreach budget $budgets {
    lassign $budget budget_direction budget_side value patterns
    if {$budget_direction ne $direction || $budget_side ne $side} continue
    foreach pattern $patterns {
      if {[string match [string map {[ \\[ ] \\]} $pattern] $port]} {
        set found [list $value $patterns]
      }
    }
  }
  return $found
}

set sdc $root/constraints/vre_raycore.func.sdc
if {[catch {read_budgets $sdc} budgets] || ![llength $budgets]} {
  verdict 0 "budgets" "no port delays read from $sdc: $budgets"
  finish "FLAT TIMING $corner"
}

# The partition's mean clock arrival is taken over its own registers. A pin
# has no timing node of its own, so its arrival is read at the partition's
# cells on the pin's net: their inputs for an input, the driver for an output.
set period [get_property [get_clocks clk] period]
set groups [dict create]
foreach core $cores {
  set arrivals [lmap pin [dict get $clock_pins "clk $core"] {latency $pin}]
  set arrivals [lsearch -all -inline -not $arrivals {}]
  if {![llength $arrivals]} {
    verdict 0 "budgets $core" "no clock arrival at its registers"
    continue
  }
  set mean_arrival [mean $arrivals]
  puts [format {INFO %s mean clock arrival %.1f ps over %d registers} $core $mean_arrival [llength $arrivals]]

  foreach pin [get_pins $core/*] {
    set port [get_name $pin]
    set direction [get_property $pin direction]
    if {$port eq "clk"} continue
    set net [get_nets -quiet $core/$port]
    set cells {}
    foreach leaf [get_pins -quiet -of_objects $net] {
      if {[get_property $leaf direction] eq $direction} {
        lappend cells $leaf
      }
    }
    foreach side {max min} {
      set budget [port_budget $budgets $direction $side $port]
      if {$budget eq ""} {
        verdict 0 "budget $core/$port" "no $side delay in the partition's constraints"
        continue
      }
      lassign $budget value patterns
      set key [list $core $direction $side $value $patterns]
      if {![llength $cells]} {
        dict lappend groups $key [list untimed $core/$port]
        continue
      }
      set times {}
      foreach leaf $cells {
        foreach edge {rise fall} {
          set time [get_property $leaf arrival_${side}_$edge]
          if {abs($time) != Inf} {
            lappend times $time
          }
        }
      }
      if {![llength $times]} {
        set constant [sta::pin_sim_logic_value [lindex $cells 0]]
        dict lappend groups $key [list [expr {$constant in {0 1} ? "constant" : "untimed"}] $core/$port]
        continue
      }
      # inputs count from the mean arrival, outputs back from the next edge
      if {$direction eq "input" && $side eq "max"} {
        set margin [expr {$mean_arrival + $value - [tcl::mathfunc::max {*}$times]}]
      } elseif {$direction eq "input"} {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean_arrival - $value}]
      } elseif {$side eq "max"} {
        set margin [expr {$period + $mean_arrival - $value - [tcl::mathfunc::max {*}$times]}]
      } else {
        set margin [expr {[tcl::mathfunc::min {*}$times] - $mean_arrival + $value}]
      }
      dict lappend groups $key [list $margin $core/$port $cells]
    }
  }
}

dict for {key entries} $groups {
  lassign $key core direction side value patterns
  set timed {}
  set constant 0
  set untimed {}
  foreach entry $entries {
    lassign $entry margin name
    switch $margin {
      constant { incr constant }
      untimed { lappend untimed $name }
      default { lappend timed $entry }
    }
  }
  set item "budget $core [join $patterns { }] $direction $side $value ps $corner"
  set extra [expr {$constant ? ", $constant constant" : ""}]
  if {[llength $untimed]} {
    verdict 0 $item "[llength $untimed] pins without arrival, first [lindex $untimed 0]$extra"
  } elseif {![llength $timed]} {
    puts "INFO $item: every pin constant ($constant)"
  } else {
    lassign [lindex [lsort -real -index 0 $timed] 0] margin name cells
    if {$margin < 0.0} {
      report_checks -path_delay $side -through $cells -fields {slew cap fanout} -digits 1 >> $report
    }
    verdict [expr {$margin >= 0.0}] $item \
      [format {worst margin %+.1f ps at %s, %d pins%s} $margin $name [llength $timed] $extra]
  }
}

finish "FLAT TIMING $corner"
