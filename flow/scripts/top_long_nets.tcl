# Long nets of the top

source $::env(PNR_PROCS)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Release the wrap repeaters, which global placement held, for legalization.
set released 0
foreach inst [$block getInsts] {
  if {[string match wrap_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "long nets: $released wrap repeaters released"

# Route the spine's long nets on the upper layers, where the wire has the
# least resistance, so that repair buffers them for those layers. The wrap
# has its own layer.
set limit [expr {$::env(LONG_NET_LENGTH) * $dbu}]
set long {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set box [$net getTermBBox]
  if {[$box dx] + [$box dy] > $limit} { lappend long $net }
}
if {[llength $long]} {
  route_on_layers $::env(LONG_NET_LAYERS) [lmap net $long { sta::db_net_to_sta $net }]
}
puts "long nets: [llength $long] nets over $::env(LONG_NET_LENGTH) um on $::env(LONG_NET_LAYERS)"

# Keep the port buffers through the later repairs. Repair after the clock
# tree once took out the input buffer of rst_n, whose loads are only the
# reset synchronizers, and sign-off wants a buffer at every port.
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[regexp {^(input|output)[0-9]+$} [$inst getName]]} {
      $inst setDoNotTouch 1
      incr ports
    }
  }
}
puts "port buffers: $ports kept from repair"
