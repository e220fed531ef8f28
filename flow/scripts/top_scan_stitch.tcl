# Top scan chains, stitched by location

source $::env(PROJECT_DIR)/flow/scripts/spares.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan.tcl
source $::env(PROJECT_DIR)/flow/scripts/tiles.tcl
set block [ord::get_db_block]

# Return the clock port that reaches a flop, through buffers and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} { set net [$iterm getNet] }
    }
  }
  return ""
}

# Sort the spine's scan flops by clock.
set core_flops {}
set fabric_flops {}
foreach inst [scan_flops] {
  switch [clock_port $inst] {
    clk { lappend core_flops $inst }
    hclk { lappend fabric_flops $inst }
    default { error "scan: no clock port reaches [$inst getName]" }
  }
}
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops in the spine"

# End each core chain on a link port register, which the clock tree puts
# on its early tap at the registers' mean arrival. The sign-off holds the
# registers on port paths, scan ports in functional mode included, within
# 47 ps of that mean, and ending on a spine segment put a row station's
# register there.
set link_flops {}
set link_ports [get_ports $::env(CLOCK_EARLY_PORTS)]
set inputs [lmap port $link_ports { if {[get_property $port direction] eq "input"} { set port } else continue }]
set outputs [lmap port $link_ports { if {[get_property $port direction] eq "output"} { set port } else continue }]
foreach pin [concat [get_fanout -from $inputs -endpoints_only -flat] [get_fanin -to $outputs -startpoints_only -flat]] {
  if {![$pin is_top_level_port]} { dict set link_flops [get_full_name [$pin instance]] 1 }
}
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }
proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc sta_name {inst} { sta::get_full_name [sta::db_to_sta_inst $inst] }
set linked [lmap inst $core_flops { if {[dict exists $link_flops [sta_name $inst]]} { set inst } else continue }]
if {[llength $linked] < 32} { error "scan: [llength $linked] link port registers, 32 needed to end the chains" }
set ends [lsort -command by_x [lrange [lsort -command by_y $linked] 0 31]]
set chosen {}
foreach inst $ends { dict set chosen [$inst getName] 1 }
set core_flops [scan_order [lmap inst $core_flops { if {[dict exists $chosen [$inst getName]]} continue else { set inst } }] 5.4]

# Core chain c runs through chains 2*(c%4) and 2*(c%4)+1 of tile c/4, as
# the RTL connects them, and then through a segment of the spine's flops.
# The tiles' chain inputs thus stay as synthesized, and equivalence can
# compare them.
set tiles [tile_numbers]
set count [llength $core_flops]
for {set chain 0} {$chain < 32} {incr chain} {
  set first [expr {$chain * $count / 32}]
  set last [expr {($chain + 1) * $count / 32 - 1}]
  set net [scan_port_net "scan_in\[$chain\]"]
  set tile [dict get $tiles [expr {$chain / 4}]]
  foreach inner [list [expr {2 * ($chain % 4)}] [expr {2 * ($chain % 4) + 1}]] {
    scan_connect $tile "scan_in\[$inner\]" $net
    set net [scan_pin_net $tile "scan_out\[$inner\]"]
  }
  set net [scan_chain $net [concat [lrange $core_flops $first $last] [list [lindex $ends $chain]]]]
  scan_free_port "scan_out\[$chain\]"

  # Rename the port's old net, which now joins the tiles to the segment. Under
  # the port's name it would be the port in the Verilog netlist, with two
  # drivers.
  set old [$block findNet "scan_out\[$chain\]"]
  if {$old ne "NULL"} { $old rename "scan_tiles_$chain" }
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "scan: chain $chain has tile [expr {$chain / 4}] and [expr {$last - $first + 2}] spine flops, the last [[lindex $ends $chain] getName]"
}

# The fabric clock's flops form chain 32 alone.
set net [scan_chain [scan_port_net "scan_in\[32\]"] [scan_order $fabric_flops 5.4]]
scan_free_port "scan_out\[32\]"
[$block findBTerm "scan_out\[32\]"] connect $net
puts "scan: chain 32 has [llength $fabric_flops] fabric flops"
