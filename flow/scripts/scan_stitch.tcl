# Tile scan chains, stitched by location

source $::env(PROJECT_DIR)/flow/scripts/spares.tcl
source $::env(PROJECT_DIR)/flow/scripts/scan.tcl

# Cut the flops, in order from south to north, into chains of equal length,
# each from its scan_in port to its scan_out port.
set chains $::env(SCAN_CHAINS)
set flops [scan_order [scan_flops] 5.4]
set count [llength $flops]
puts "scan: $count flops in $chains chains"
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set net [scan_chain [scan_port_net "scan_in\[$chain\]"] [lrange $flops $first $last]]
  scan_free_port "scan_out\[$chain\]"
  [[ord::get_db_block] findBTerm "scan_out\[$chain\]"] connect $net
  puts "scan: chain $chain has [expr {$last - $first + 1}] flops"
  puts $report "$chain [expr {$last - $first + 1}]"
}
close $report
