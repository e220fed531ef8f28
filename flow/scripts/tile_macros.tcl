# Tile macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_height [expr {$core_ury - $core_lly}]

proc macro_size {cell} {
  set master [[ord::get_db_block] findInst [get_full_name $cell]]
  set master [$master getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc place_fixed {cell x y} {
  set name [get_full_name $cell]
  place_macro -macro_name $name -location [list $x $y] -orientation R0
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
  puts "placed $name at [format {%.3f %.3f} $x $y]"
}

# Place the receptor SRAMs in a column on the far edge, each centred on the
# eight lanes that it feeds, with their pins facing the lanes.
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  lassign [macro_size $cell] width height
  set x [expr {$core_urx - $width}]
  if {[string match *u_sram_a* [get_full_name $cell]]} {
    set centre [expr {$core_lly + 0.75 * $core_height}]
  } else {
    set centre [expr {$core_lly + 0.25 * $core_height}]
  }
  place_fixed $cell $x [expr {$centre - $height / 2}]
}

# Place the hit buffers in a column set back from the spine edge, about the
# middle of the tile, with their pins facing the spine.
set setback 10.0
set gap 4.0
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  lassign [macro_size $cell] width height
  set middle [expr {$core_lly + 0.5 * $core_height}]
  if {[string match *u_bank1* [get_full_name $cell]]} {
    set y [expr {$middle + $gap / 2}]
  } else {
    set y [expr {$middle - $gap / 2 - $height}]
  }
  place_fixed $cell [expr {$core_llx + $setback}] $y
}
