# Tile placement

source $::env(PROJECT_DIR)/flow/scripts/tiles.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]

# Place tile {row, side} in its row, the right one as drawn and the left one
# mirrored, so that column 0 of every tile faces the spine.
foreach {number inst} [tile_numbers] {
  set row [expr {$number >> 1}]
  set side [expr {$number & 1}]
  set y [expr {$core_lly + $::env(SOUTH_CHANNEL) + $row * ($::env(TILE_HEIGHT) + $::env(ROW_CHANNEL))}]
  if {$side} {
    set x [expr {$core_urx - $::env(TILE_WIDTH)}]
    set orientation R0
  } else {
    set x $core_llx
    set orientation MY
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  puts "tile $number (row $row, side $side): [$inst getName] at [format {%.3f %.3f} $x $y] $orientation"
}
