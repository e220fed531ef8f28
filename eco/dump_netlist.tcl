# Netlist of a database as plain lines, for the patch generator

# Whether a routed net has wires or vias on V6 or above
proc upper_net {wire} {
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    if {[$layer getRoutingLevel] >= 7} { return 1 }
  }
  return 0
}

proc dump_block {block path} {
  set out [open $path w]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    puts $out "P [$bterm getName] [$bterm getIoType] [$net getName]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus] [$inst getOrient]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $out "C [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
  }
  close $out
}
