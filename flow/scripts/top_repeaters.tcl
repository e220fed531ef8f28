# Wrap repeaters

source $::env(PROJECT_DIR)/flow/scripts/tiles.tcl
source $::env(PNR_PROCS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster $::env(WRAP_REPEATER)]
set last_master [[ord::get_db] findMaster $::env(WRAP_LAST_REPEATER)]

# Find the tile rows, bottom to top.
set tile_row {}
set spans {}
foreach {number inst} [tile_numbers] {
  set row [expr {$number >> 1}]
  dict set tile_row [$inst getName] $row
  set box [$inst getBBox]
  dict set spans $row [list [$box yMin] [$box yMax]]
}
set rows [lsort -integer [dict keys $spans]]

# Take the middle of each free strip across the die: the south end strip, the
# channels between the rows and the north end strip.
set levels [list [expr {([$core yMin] + [lindex [dict get $spans [lindex $rows 0]] 0]) / 2}]]
foreach row [lrange $rows 0 end-1] next [lrange $rows 1 end] {
  lappend levels [expr {([lindex [dict get $spans $row] 1] + [lindex [dict get $spans $next] 0]) / 2}]
}
lappend levels [expr {([lindex [dict get $spans [lindex $rows end]] 1] + [$core yMax]) / 2}]

# Return the tile row of an instance pin, or -1.
proc pin_row {iterm tile_row} {
  set name [[$iterm getInst] getName]
  if {[dict exists $tile_row $name]} { return [dict get $tile_row $name] }
  return -1
}

# Find the nets from one tile to another that skip a row: the azimuth wrap
# from row 3 to row 0 and the diagonal wrap.
set wraps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} continue
  set driver ""
  set load ""
  foreach iterm $iterms {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { set load $iterm }
  }
  if {$driver eq "" || $load eq ""} continue
  set from [pin_row $driver $tile_row]
  set to [pin_row $load $tile_row]
  if {$from < 0 || $to < 0 || abs($from - $to) < 2} continue
  lappend wraps $net $driver $load
}
puts "wrap: [expr {[llength $wraps] / 3}] nets skip a tile row"

# Put a repeater in every strip that a net crosses, at the height of the
# strip and on the straight line between its pins, and one in the end strip
# beside a driver on the die's outer rows, so that the tile's port buffer
# drives no long wire. A diagonal load on an outer row gets one in the end
# strip as well, since the last repeater would otherwise drive a wire along
# a whole tile row (the first routed top broke the slew limit at 20 such
# loads). The end strips' middles lie up to 14.1 um from the pins that face
# them. The loads on the north and south edges keep their wire over the
# tile: a repeater below their pins put two wrap nets on one M7 track. The repeaters stay fixed through global placement and
# are legalized with the other cells. Each output net is named apart from its
# repeater, since a Verilog netlist can't hold both under one name.
set end_reach 16.0
set index 0
set repeaters 0
foreach {net driver load} $wraps {
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$load getAvgXY] found load_x load_y
  set low [expr {min($driver_y, $load_y)}]
  set high [expr {max($driver_y, $load_y)}]
  set diagonal_load [string match xd* [[$load getMTerm] getName]]
  set points {}
  foreach level $levels {
    if {abs($level - $driver_y) < $end_reach * $dbu} {
      lappend points [list 0.0 $driver_x $level]
    } elseif {$diagonal_load && abs($level - $load_y) < $end_reach * $dbu} {
      lappend points [list 1.0 $load_x $level]
    } elseif {$level > $low && $level < $high} {
      set share [expr {double($level - $driver_y) / ($load_y - $driver_y)}]
      lappend points [list [expr {abs($share)}] [expr {$driver_x + $share * ($load_x - $driver_x)}] $level]
    }
  }
  set points [lsort -real -index 0 $points]

  $load disconnect
  set feed $net
  set stage 0
  foreach point $points {
    lassign $point share x y
    set name "wrap_${index}_$stage"
    set cell $master
    if {$stage == [llength $points] - 1} { set cell $last_master }
    set inst [odb::dbInst_create $block $cell $name]
    [$inst findITerm A] connect $feed
    set feed [odb::dbNet_create $block "${name}_out"]
    [$inst findITerm Y] connect $feed
    set width [$cell getWidth]
    $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - [$cell getHeight] / 2)}]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
    incr stage
    incr repeaters
  }
  $load connect $feed
  incr index
}
global_connect
puts "wrap: $repeaters repeaters in [llength $levels] strips"

# Hold the wrap as built, and route it on the upper layer.
set wrap_nets {}
foreach net [$block getNets] {
  if {[string match wrap_* [$net getName]]} { lappend wrap_nets $net }
}
foreach {net driver load} $wraps { lappend wrap_nets $net }
foreach net $wrap_nets { $net setDoNotTouch 1 }
route_on_layers $::env(WRAP_LAYER) [lmap net $wrap_nets { sta::db_net_to_sta $net }]
