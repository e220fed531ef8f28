# Scan chain helpers

# Return the net of a port, made if the port has none.
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Return the net on an output pin, made if the pin has none.
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Remove the tie cell of a net that has no load left, which the netlist
# holds for scan pins that are stitched only now.
proc scan_remove_ties {net} {
  set ties {}
  set loads 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} { lappend ties $inst } else { incr loads }
  }
  if {$loads == 0} {
    foreach inst $ties { odb::dbInst_destroy $inst }
  }
}

# Take an output port off the net that drives it in the netlist.
proc scan_free_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  scan_remove_ties $net
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}

# Connect an input pin to a net, in place of what the netlist gave it.
proc scan_connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    if {[llength [$old getBTerms]] == 0} {
      scan_remove_ties $old
      if {[llength [$old getITerms]] == 0} { odb::dbNet_destroy $old }
    }
  }
  $iterm connect $net
}

# Order flops from south to north, in rows of the given pitch that alternate in x.
proc scan_order {flops row_pitch} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($row_pitch * $dbu))}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item $keyed { lindex $item 2 }]
}

# Chain the flops from a net, and return the net of the last scan output.
proc scan_chain {net flops} {
  foreach inst $flops {
    scan_connect $inst SI $net
    set net [scan_pin_net $inst QN]
  }
  return $net
}

# Return the scan flops of the design.
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
  }
  return $flops
}
