# Top scan chains, stitched by location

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
set core_flops [scan_order $core_flops 5.4]
puts "scan: [llength $core_flops] core and [llength $fabric_flops] fabric flops in the spine"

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
  set net [scan_chain $net [lrange $core_flops $first $last]]
  scan_free_port "scan_out\[$chain\]"
  [$block findBTerm "scan_out\[$chain\]"] connect $net
  puts "scan: chain $chain has [expr {$last - $first + 1}] spine flops and tile [expr {$chain / 4}]"
}

# The fabric clock's flops form chain 32 alone.
set net [scan_chain [scan_port_net "scan_in\[32\]"] [scan_order $fabric_flops 5.4]]
scan_free_port "scan_out\[32\]"
[$block findBTerm "scan_out\[32\]"] connect $net
puts "scan: chain 32 has [llength $fabric_flops] fabric flops"
