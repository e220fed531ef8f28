# Top clock trunk

source $::env(PROJECT_DIR)/flow/scripts/tiles.tcl
source $::env(PNR_PROCS)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Estimate the trees on M5, where they will be routed.
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

# Find the rows, their centre heights and the spine's centre line.
set rows {}
set spine_west [$core xMin]
set spine_east [$core xMax]
foreach {number inst} [tile_numbers] {
  set row [expr {$number >> 1}]
  set box [$inst getBBox]
  dict set rows $row [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$number & 1} {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  } else {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  }
}
set spine [expr {($spine_west + $spine_east) / 2}]
set row_y [lmap row [lsort -integer [dict keys $rows]] { dict get $rows $row }]

# Place a trunk buffer whose input is on a net, and return its output net.
proc trunk_buffer {name x y input {cell ""}} {
  if {$cell eq ""} { set cell $::env(CLOCK_TRUNK_BUFFER) }
  set master [[ord::get_db] findMaster $cell]
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  [$inst findITerm A] connect $input
  # Name the net apart from the buffer: a Verilog netlist can't hold both.
  set output [odb::dbNet_create [ord::get_db_block] "${name}_out"]
  [$inst findITerm Y] connect $output
  $output setSigType CLOCK
  set width [$master getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  return $output
}

# Take every sink off the clock port's net.
set clock_bterm [$block findBTerm clk]
set clock_net [$clock_bterm getNet]
set sinks [$clock_net getITerms]
foreach iterm $sinks { $iterm disconnect }

# Find the link port registers: the first registers behind the link inputs
# and the last ones ahead of the link outputs.
set link_ports [get_ports $::env(CLOCK_EARLY_PORTS)]
set early {}
set inputs {}
set outputs {}
foreach port $link_ports {
  if {[get_property $port direction] eq "input"} { lappend inputs $port } else { lappend outputs $port }
}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {![$pin is_top_level_port]} { dict set early [get_full_name [$pin instance]] 1 }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![$pin is_top_level_port]} { dict set early [get_full_name [$pin instance]] 1 }
}

# Root buffer at the clock pin, one run up the spine's centre to the middle
# of the rows, and a balanced pair of branches from there, each to a buffer
# between two rows that drives one tap at each of its rows. The root and the
# centre drive the long runs and are the strongest.
lassign [$clock_bterm getFirstPinLocation] found pin_x pin_y
set low [expr {[$core yMin] + round(1.0 * $dbu)}]
set root [trunk_buffer clock_root $pin_x $low $clock_net $::env(CLOCK_ROOT_BUFFER)]
set middle [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}]
set south [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
set north [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
# The run to the centre is repeated halfway: in one piece, 297 um of M7 left
# the centre's input with a slew of 418 ps against its limit of 320 ps.
set run [trunk_buffer clock_run $spine [expr {($low + $middle) / 2}] $root $::env(CLOCK_ROOT_BUFFER)]
set centre [trunk_buffer clock_centre $spine $middle $run $::env(CLOCK_ROOT_BUFFER)]
set branch_south [trunk_buffer clock_branch_south $spine $south $centre]
set branch_north [trunk_buffer clock_branch_north $spine $north $centre]
set trunk [list $root $run $centre $branch_south $branch_north]

# One tap at each row, for both tiles of the pair and the row's station.
set taps {}
foreach row [lsort -integer [dict keys $rows]] y $row_y {
  set feed [expr {$row < 2 ? $branch_south : $branch_north}]
  dict set taps $row [trunk_buffer clock_tap_$row $spine $y $feed]
}

# One tap for the hub, as deep in the trunk as the row taps, and the early
# branch for the link port registers beside the clock pin. Where the link
# port registers are brought in line with the rows, the early branch hangs
# on the south branch as well: fed from the root, it took 20 delay buffers
# to reach the rows' latency.
set hub_box [lindex [[$block findRegion hub] getBoundaries] 0]
set hub_y [expr {([$hub_box yMin] + [$hub_box yMax]) / 2}]
set hub_tap [trunk_buffer clock_tap_hub $spine $hub_y $branch_south]
set early_feed [expr {$::env(CLOCK_EARLY_LATENCY) eq "rows" ? $branch_south : $root}]
set early_tap [trunk_buffer clock_tap_early $pin_x [expr {$low + round(2.0 * $dbu)}] $early_feed]

# Hang each sink on its tap: link port registers on the early branch,
# tiles on their row's tap, and every other register on the hub's tap if it
# stands in the hub and on the nearest row's tap if not.
set counts {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  if {[dict exists $early [sta::get_full_name [sta::db_to_sta_inst $inst]]]} {
    set kind early
  } elseif {$x >= [$hub_box xMin] && $x <= [$hub_box xMax] && $y >= [$hub_box yMin] && $y <= [$hub_box yMax]} {
    set kind hub
  } else {
    set kind 0
    foreach row [dict keys $rows] {
      if {abs($y - [dict get $rows $row]) < abs($y - [dict get $rows $kind])} { set kind $row }
    }
  }
  switch $kind {
    early { $iterm connect $early_tap }
    hub { $iterm connect $hub_tap }
    default { $iterm connect [dict get $taps $kind] }
  }
  dict incr counts $kind
}
dict for {kind count} $counts { puts "clock: $count sinks on the $kind tap" }

# Route the trunk on the upper layer, where the wire has the least resistance.
route_on_layers $::env(CLOCK_TRUNK_LAYER) [lmap net $trunk { sta::db_net_to_sta $net }]
global_connect

# Build the trees below the taps, below every clock gate and on the fabric
# clock, and leave the trunk as it stands.
set tree_nets [concat [dict values $taps] [list $hub_tap $early_tap]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend tree_nets $gated }
  }
}
lappend tree_nets [[$block findBTerm hclk] getNet]
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tree_nets { $net getName }] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_TOOL_ARGS)]
puts "clock: trees on [llength $tree_nets] nets"
