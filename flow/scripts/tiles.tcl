# Tile instances by placement number

# Return {number instance} for each tile, the number read from the constants
# on its tile_id pins: {row[1:0], side}, side 1 right of the spine.
proc tile_numbers {} {
  set block [ord::get_db_block]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tf_tile"} continue
    set number 0
    for {set bit 2} {$bit >= 0} {incr bit -1} {
      set net [[$inst findITerm "tile_id\[$bit\]"] getNet]
      set value ""
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match TIEHI* $master]} { set value 1 }
          if {[string match TIELO* $master]} { set value 0 }
        }
        if {[$net getSigType] eq "POWER"} { set value 1 }
        if {[$net getSigType] eq "GROUND"} { set value 0 }
      }
      if {$value eq ""} { error "tile [$inst getName]: tile_id\[$bit\] is not tied" }
      set number [expr {2 * $number + $value}]
    }
    lappend tiles $number $inst
  }
  return $tiles
}
