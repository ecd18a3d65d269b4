read_db $::env(SCAN_DATABASE)
set block [ord::get_db_block]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

# chain lengths of the partition, for the chains that pass through its copies
set partition_chains [dict create]
if {[info exists ::env(SCAN_PARTITION_CHAINS)]} {
  set file [open $::env(SCAN_PARTITION_CHAINS)]
  while {[gets $file line] >= 0} {
    lassign $line index length inversions
    dict set partition_chains $index [list $length $inversions]
  }
  close $file
}

# The next element of a chain behind a net, through buffers and inverters: a
# flop's SI pin, a partition's scan_in pin or the scan_out port.
proc next_link {net port inversions} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return [list port $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ([[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin])} {
      return [list link $iterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] ne "A" || ![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} continue
    set output [[[$iterm getInst] findITerm Y] getNet]
    if {$output eq "NULL"} continue
    set found [next_link $output $port [expr {$inversions + [string match *INV* [$master getName]]}]]
    if {$found ne ""} {
      return $found
    }
  }
  return ""
}

# flops and inversions from a scan_in port to its scan_out port
proc trace_chain {block index partition_chains} {
  set port "scan_out\[$index\]"
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set inversions 0
  set passes {}
  while {$length <= 100000} {
    set link [next_link $net $port 0]
    if {$link eq ""} {
      utl::error FLW 790 "Chain $index breaks after $length flops."
    }
    lassign $link kind term buffered
    incr inversions $buffered
    if {$kind eq "port"} {
      return [list $length $inversions $passes]
    }
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
      set inner [string range [[$term getMTerm] getName] 8 end-1]
      lassign [dict get $partition_chains $inner] inner_length inner_inversions
      incr length $inner_length
      incr inversions $inner_inversions
      lappend passes "[$inst getName] chain $inner"
      set net [[$inst findITerm "scan_out\[$inner\]"] getNet]
    } else {
      incr length
      incr inversions
      set net [[$inst findITerm QN] getNet]
    }
  }
  utl::error FLW 791 "Chain $index does not reach $port."
}

set out [open $::env(SCAN_CHAINS) w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  lassign [trace_chain $block $index $partition_chains] length inversions passes
  puts $out "$index $length $inversions"
  set through [expr {[llength $passes] ? ", through [join $passes {, }]" : ""}]
  puts "chain $index: $length flops, $inversions inversions$through"
}
close $out
