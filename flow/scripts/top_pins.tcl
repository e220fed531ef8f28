# Top pin plan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set spine_west [expr {[$core xMin] / double($dbu) + $::env(TILE_WIDTH)}]
set spine_east [expr {$spine_west + $::env(SPINE_WIDTH)}]

proc names {patterns} { lmap port [get_ports $patterns] { get_name $port } }

# Every port enters on the south edge within the spine: link 0 to the west,
# link 1 to the east, the clocks and the fabric bus in the middle.
set groups [list \
  [names {hit0_*}] \
  [names {trk0_*}] \
  [names {scan_en scan_in[*]}] \
  [names {clk rst_n}] \
  [names {hclk hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready hrdata[*] hreadyout hresp}] \
  [names {scan_mode scan_out[*]}] \
  [names {trk1_*}] \
  [names {hit1_*}]]
set total 0
foreach group $groups { incr total [llength $group] }
set x $spine_west
foreach group $groups {
  set width [expr {($spine_east - $spine_west) * [llength $group] / double($total)}]
  set_io_pin_constraint -pin_names $group -region bottom:[format "%.3f-%.3f" $x [expr {$x + $width}]]
  set x [expr {$x + $width}]
}
