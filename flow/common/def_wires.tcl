# Copy the wires of some nets from a DEF into the loaded database, through the
# wire encoder, so that the rest of the database stays as it was. read_def
# -incremental does not carry a net's routing (tried on the partition: the wire
# stayed empty), and the wire decoder's RECT operand has no Tcl binding, so the
# DEF's own text is the carrier.

# {net routing-text} of the named nets in a DEF's NETS section, where the text is
# everything from the net's first "+ ROUTED" to its closing semicolon
proc def_net_routes {def names} {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set routes [dict create]
  set fh [open $def]
  set in_nets 0
  set current ""
  set text ""
  while {[gets $fh line] >= 0} {
    if {!$in_nets} {
      if {[regexp {^NETS \d+ ;} $line]} {
        set in_nets 1
      }
      continue
    }
    if {[regexp {^END NETS} $line]} break
    if {[regexp {^\s*- (\S+)} $line -> name]} {
      if {$current ne ""} {
        dict set routes $current $text
      }
      set current [expr {[dict exists $wanted $name] ? $name : ""}]
      set text ""
      continue
    }
    if {$current ne ""} {
      append text " " $line
    }
  }
  close $fh
  if {$current ne ""} {
    dict set routes $current $text
  }
  foreach name $names {
    if {![dict exists $routes $name]} {
      error "net $name is not in $def"
    }
  }
  return $routes
}

# encode one net's "+ ROUTED ..." text as its wire; the net must have no wire yet
proc encode_def_route {net text} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  if {[$net getWire] ne "NULL"} {
    error "net [$net getName] already has a wire"
  }
  # the routing statement alone: from + ROUTED to the end, other attributes cut
  if {![regexp {\+ ROUTED (.*)$} $text -> routing]} {
    error "net [$net getName] has no routing in the DEF"
  }
  regsub {;\s*$} [string trim $routing] "" routing
  if {[regexp {\+ } $routing]} {
    error "net [$net getName]: attributes after its routing are not read"
  }
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $routing]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set i 0
  set n [llength $tokens]
  set x ""
  set y ""
  set expect_layer 1
  set segments 0
  while {$i < $n} {
    set token [lindex $tokens $i]
    if {$token eq "NEW"} {
      set expect_layer 1
      incr i
      continue
    }
    if {$expect_layer} {
      set layer [$tech findLayer $token]
      if {$layer eq "NULL"} {
        error "net [$net getName]: unknown layer $token"
      }
      $encoder newPath $layer ROUTED
      set expect_layer 0
      set x ""
      set y ""
      incr segments
      incr i
      continue
    }
    if {$token eq "("} {
      set close [lsearch -start $i $tokens ")"]
      set values [lrange $tokens [expr {$i + 1}] [expr {$close - 1}]]
      set i [expr {$close + 1}]
      if {[llength $values] < 2 || [llength $values] > 3} {
        error "net [$net getName]: point ($values) is not read"
      }
      lassign $values px py ext
      if {$px ne "*"} { set x $px }
      if {$py ne "*"} { set y $py }
      if {$x eq "" || $y eq ""} {
        error "net [$net getName]: point ($values) has no previous coordinate"
      }
      if {$ext eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $ext
      }
      continue
    }
    if {$token eq "RECT"} {
      set values [lrange $tokens [expr {$i + 2}] [expr {$i + 5}]]
      if {[lindex $tokens [expr {$i + 1}]] ne "(" || [lindex $tokens [expr {$i + 6}]] ne ")"} {
        error "net [$net getName]: RECT is not read"
      }
      $encoder addRect {*}$values
      set i [expr {$i + 7}]
      continue
    }
    if {$token in {MASK STYLE TAPER TAPERRULE VIRTUAL SHAPE}} {
      error "net [$net getName]: $token in its routing is not read"
    }
    # a via, a tech via first
    set via [$tech findVia $token]
    if {$via ne "NULL"} {
      $encoder addTechVia $via
    } else {
      set via [$block findVia $token]
      if {$via eq "NULL"} {
        error "net [$net getName]: unknown via $token"
      }
      $encoder addVia $via
    }
    incr i
  }
  $encoder end
  return $segments
}
