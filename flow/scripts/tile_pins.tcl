# Tile pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set height [expr {[$die yMax] / double($dbu)}]
set middle [expr {$height / 2}]
set rows 16

proc bits {name from to} {
  set names {}
  for {set i $from} {$i <= $to} {incr i} { lappend names "$name\[$i\]" }
  return $names
}

proc span {low high} { format "%.3f-%.3f" $low $high }

# Spread the partner exchange along the spine edge, each row's bits at the
# height of that row (row 0 at the south).
# The region keeps a pin's width inside the row's ends, so that no pin
# centre falls on the next row's boundary.
set row_height [expr {$height / $rows}]
set inset 0.1
for {set row 0} {$row < $rows} {incr row} {
  set low [expr {$row * $row_height}]
  set pins [concat [bits xp_tx_data [expr {16 * $row}] [expr {16 * $row + 15}]] \
                   [bits xp_rx_data [expr {16 * $row}] [expr {16 * $row + 15}]]]
  set_io_pin_constraint -pin_names $pins \
    -region left:[span [expr {$low + $inset}] [expr {$low + $row_height - $inset}]]
}

# Put the clock at the middle of the spine edge, and the spine's buses, the
# partner handshake and scan around it.
set_io_pin_constraint -pin_names clk -region left:[span [expr {$middle - 0.3}] [expr {$middle + 0.3}]]
set central [get_ports {rst_n tile_id* hin_* tout_* cfg_* scan_* xp_tx_valid xp_tx_ovf xp_tx_ack
                        xp_rx_valid xp_rx_ovf xp_rx_ack}]
set_io_pin_constraint -pin_names [lmap port $central { get_name $port }] \
  -region left:[span [expr {$middle - 9}] [expr {$middle + 9}]]

# diagonal exchanges at the ends of the spine edge
set_io_pin_constraint -pin_names [lmap port [get_ports xdn_*] { get_name $port }] \
  -region left:[span [expr {$height - 6}] $height]
set_io_pin_constraint -pin_names [lmap port [get_ports xds_*] { get_name $port }] \
  -region left:[span 0 6]

# Vertical exchange: each north pin faces the south pin that the tile above
# connects to, so a column of tiles wires straight across its channels.
set pairs {xn_tx_valid xs_rx_valid xn_tx_ovf xs_rx_ovf xn_rx_ack xs_tx_ack
           xn_rx_valid xs_tx_valid xn_rx_ovf xs_tx_ovf xn_tx_ack xs_rx_ack}
for {set i 0} {$i < 128} {incr i} {
  lappend pairs "xn_tx_data\[$i\]" "xs_rx_data\[$i\]" "xn_rx_data\[$i\]" "xs_tx_data\[$i\]"
}

# Spread the pairs evenly over the north and south edges, at the widest pitch
# that is a multiple of 0.192 um (4 M5 and 3 M7 tracks). At the top only M7 is
# open over the tiles, and the wrap runs straight over a whole column, so
# every wrap net needs an M7 track of its own over its pins. Closer pins put
# two wrap nets on one track and left thousands of shorts.
set width [expr {[$die xMax] / double($dbu)}]
set margin [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set count [expr {[llength $pairs] / 2}]
set step 0.192
set pitch [expr {floor(($width - 2 * $margin) / ($count - 1) / $step) * $step}]
set m5_pitch 0.048
set m5_offset 0.012
set first [expr {($width - ($count - 1) * $pitch) / 2}]
set first [expr {$m5_offset + round(($first - $m5_offset) / $m5_pitch) * $m5_pitch}]
set depth 0.084
set index 0
foreach {north south} $pairs {
  set x [format %.3f [expr {$first + $index * $pitch}]]
  place_pin -pin_name $north -layer M5 -location [list $x [expr {$height - $depth / 2}]] -pin_size [list 0.024 $depth]
  place_pin -pin_name $south -layer M5 -location [list $x [expr {$depth / 2}]] -pin_size [list 0.024 $depth]
  incr index
}
puts [format "tile pins: %d north and %d south pins from %.3f um at %.3f um" $count $count $first $pitch]
