# Netlist of a database as plain lines, for the patch generator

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
    puts $out "I [$inst getName] [$master getName] $x $y [$inst getPlacementStatus]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      puts $out "C [$inst getName] [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
    }
  }
  close $out
}
